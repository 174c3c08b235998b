module row_buffer #(
  parameter int WINDOW_SIZE = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        leave_read,
  input  logic [9:0]  leave_address,
  input  logic        leave_odd,
  input  logic        enter_valid,
  input  logic [7:0]  enter_column,
  input  logic [2:0]  enter_slot,
  input  logic [27:0] enter_word,
  input  logic        enter_late,
  input  logic        centre_valid,
  input  logic [7:0]  centre_column,
  input  logic [2:0]  centre_slot,
  output logic [27:0] read_word_even,
  output logic [27:0] read_word_odd
);

  logic [9:0]  write_address;
  logic [1:0]  write_enable;
  logic [9:0]  macro_write_address;
  logic [27:0] macro_write_word;
  logic [1:0]  macro_write_enable;
  logic [1:0]  leave_request;
  logic [1:0]  centre_request;
  logic [1:0]  read_enable;
  logic [1:0]  read_done;
  logic [9:0]  read_address [2];
  logic [31:0] read_data [2];
  logic [27:0] read_word [2];
  logic        write_clock;
  logic [1:0]  address_clock;
  logic [1:0]  capture_clock;
  logic [9:0]  centre_address;

  // port A writes the entering pixel
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (enter_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= {enter_slot, enter_column[7:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= enter_valid & !enter_column[0];
      write_enable[1] <= enter_valid & enter_column[0];
    end
  end

  // late writes
  // a later line that writes the slot of the timer line starting with it would
  // write each column on the clock on which the timer line reads it, and the
  // macro has no conflict handling, so such a line writes one clock late. at
  // 3x3 the two never start together.
  if (WINDOW_SIZE > 3) begin : g_late
    logic        write_late;
    logic [1:0]  late_enable;
    logic [9:0]  late_address;
    logic [27:0] late_word;
    logic        late_clock;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_late <= 1'b0;
        late_enable <= '0;
      end else begin
        write_late <= enter_late;
        late_enable <= write_enable & {2{write_late}};
      end
    end

    clock_gate u_late_gate (
      .clk         (clk),
      .enable      (write_late),
      .test_enable (test_enable),
      .gated_clk   (late_clock)
    );

    always_ff @(posedge late_clock or negedge rst_n) begin
      if (!rst_n) begin
        late_address <= '0;
        late_word <= '0;
      end else begin
        late_address <= write_address;
        late_word <= enter_word;
      end
    end

    assign macro_write_enable = (write_enable & {2{!write_late}}) | late_enable;
    assign macro_write_address = (|late_enable) ? late_address : write_address;
    assign macro_write_word = (|late_enable) ? late_word : enter_word;
  end else begin : g_direct
    assign macro_write_enable = write_enable;
    assign macro_write_address = write_address;
    assign macro_write_word = enter_word;
  end

  // port B reads the leaving row and, one clock later, the centre row
  assign centre_address = {centre_slot, centre_column[7:1]};
  assign leave_request[0] = leave_read & !leave_odd;
  assign leave_request[1] = leave_read & leave_odd;
  assign centre_request[0] = centre_valid & !centre_column[0];
  assign centre_request[1] = centre_valid & centre_column[0];

  for (genvar side = 0; side < 2; side++) begin : g_macro
    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (leave_request[side] | centre_request[side]),
      .test_enable (test_enable),
      .gated_clk   (address_clock[side])
    );

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done[side]),
      .test_enable (test_enable),
      .gated_clk   (capture_clock[side])
    );

    // the leaving read wins; both only meet after a short line without blanking
    always_ff @(posedge address_clock[side] or negedge rst_n) begin
      if (!rst_n) begin
        read_address[side] <= '0;
      end else if (leave_request[side]) begin
        read_address[side] <= leave_address;
      end else begin
        read_address[side] <= centre_address;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[side] <= 1'b0;
        read_done[side] <= 1'b0;
      end else begin
        read_enable[side] <= leave_request[side] | centre_request[side];
        read_done[side] <= read_enable[side];
      end
    end

    always_comb begin
      assert (!(macro_write_enable[side] && read_enable[side] && (macro_write_address == read_address[side])))
        else $error("row buffer word read and written in the same clock");
    end

    sram_2p_1024x32 u_sram (
      .clk           (clk),
      .write_enable  (macro_write_enable[side]),
      .write_address (macro_write_address),
      .write_data    ({4'd0, macro_write_word}),
      .read_enable   (read_enable[side]),
      .read_address  (read_address[side]),
      .read_data     (read_data[side])
    );

    always_ff @(posedge capture_clock[side] or negedge rst_n) begin
      if (!rst_n) begin
        read_word[side] <= '0;
      end else begin
        read_word[side] <= read_data[side][27:0];
      end
    end
  end

  assign read_word_even = read_word[0];
  assign read_word_odd = read_word[1];

endmodule
