module register_file #(
  parameter int WINDOW_SIZE = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [6:0]             register_address,
  input  logic                   write_enable,
  input  logic [15:0]            write_data,
  output logic [15:0]            read_data,
  output logic                   config_write,
  output paua_tdn_pkg::config_t  registers,
  input  paua_tdn_pkg::status_t  status
);

  import paua_tdn_pkg::*;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_MOTION_LIMIT = 7'h02;
  localparam logic [6:0] ADDRESS_SAT_LEVEL = 7'h03;
  localparam logic [6:0] ADDRESS_EPS = 7'h04;
  localparam logic [6:0] ADDRESS_FLY_GAIN = 7'h05;
  localparam logic [6:0] ADDRESS_CONF_SHIFT = 7'h06;
  localparam logic [6:0] ADDRESS_BLEND_SHIFT = 7'h07;
  localparam logic [6:0] ADDRESS_JUMP_LIMIT = 7'h08;
  localparam logic [6:0] ADDRESS_RESIDUAL_LIMIT = 7'h09;
  localparam logic [6:0] ADDRESS_STATUS = 7'h10;
  localparam logic [6:0] ADDRESS_APPLIED_EPS = 7'h11;

  localparam logic [15:0] ID_VALUE = 16'h7D00 + 16'(WINDOW_SIZE);

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      registers <= CONFIG_DEFAULT;
    end else if (write_enable) begin
      case (register_address)
        ADDRESS_CONTROL:        registers.status_clear <= write_data[0];
        ADDRESS_MOTION_LIMIT:   registers.motion_limit <= write_data[12:0];
        ADDRESS_SAT_LEVEL:      registers.sat_level <= write_data[11:0];
        ADDRESS_EPS:            registers.eps <= write_data;
        ADDRESS_FLY_GAIN:       registers.fly_gain <= write_data[7:0];
        ADDRESS_CONF_SHIFT:     registers.conf_shift <= write_data[2:0];
        ADDRESS_BLEND_SHIFT:    registers.blend_shift <= write_data[1:0];
        ADDRESS_JUMP_LIMIT:     registers.jump_limit <= write_data[11:0];
        ADDRESS_RESIDUAL_LIMIT: registers.residual_limit <= write_data[11:0];
        default:                ;
      endcase
    end
  end

  assign config_write = write_enable & (register_address >= ADDRESS_CONTROL) & (register_address <= ADDRESS_RESIDUAL_LIMIT);

  // read mux
  always_comb begin
    case (register_address)
      ADDRESS_ID:             read_data = ID_VALUE;
      ADDRESS_CONTROL:        read_data = 16'(registers.status_clear);
      ADDRESS_MOTION_LIMIT:   read_data = 16'(registers.motion_limit);
      ADDRESS_SAT_LEVEL:      read_data = 16'(registers.sat_level);
      ADDRESS_EPS:            read_data = registers.eps;
      ADDRESS_FLY_GAIN:       read_data = 16'(registers.fly_gain);
      ADDRESS_CONF_SHIFT:     read_data = 16'(registers.conf_shift);
      ADDRESS_BLEND_SHIFT:    read_data = 16'(registers.blend_shift);
      ADDRESS_JUMP_LIMIT:     read_data = 16'(registers.jump_limit);
      ADDRESS_RESIDUAL_LIMIT: read_data = 16'(registers.residual_limit);
      ADDRESS_STATUS:         read_data = {status.subframe_count, 5'd0, status.hist_valid, status.format_error};
      ADDRESS_APPLIED_EPS:    read_data = status.applied_eps;
      default:                read_data = '0;
    endcase
  end

endmodule
