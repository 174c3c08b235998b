module history_bank #(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [14:0] access_address,
  input  logic [63:0] access_data,
  output logic        memory_enable,
  output logic [63:0] read_data
);

  logic        selected;
  logic        write_enable;
  logic        read_enable;
  logic        read_issued;
  logic        capture_enable;
  logic        read_select;
  logic        port_clk;
  logic        capture_clk;
  logic [10:0] address;
  logic [63:0] write_data;
  logic [63:0] macro_data;
  logic [63:0] captured_data;

  assign selected = access_valid && (access_address[14:11] == BANK);

  // enables and read select run on the free clock, so the bank drops its
  // enable in the clock after its last access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      read_issued <= 1'b0;
      capture_enable <= 1'b0;
      read_select <= 1'b0;
    end else begin
      memory_enable <= selected;
      write_enable <= selected && access_write;
      read_enable <= selected && !access_write;
      read_issued <= read_enable;
      capture_enable <= read_issued;
      read_select <= capture_enable;
    end
  end

  // address and data
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (selected || memory_enable),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      write_data <= '0;
    end else begin
      address <= access_address[10:0];
      write_data <= access_data;
    end
  end

  sram_1p_2048x64 u_sram (
    .clk           (clk),
    .memory_enable (memory_enable),
    .write_enable  (write_enable),
    .read_enable   (read_enable),
    .address       (address),
    .write_data    (write_data),
    .read_data     (macro_data)
  );

  // read capture
  // keyed on the read itself rather than on the bank enable, because the
  // next request may already address another bank when this word arrives.
  // the word is taken on the second edge after the read, a two-cycle path
  // from A_DOUT, so the bank must never be read on two consecutive clocks
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_data <= '0;
    end else begin
      captured_data <= macro_data;
    end
  end

  assign read_data = captured_data & {64{read_select}};

  // two-cycle read checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_enable) begin
      assert (!(memory_enable && read_enable && $past(memory_enable && read_enable)))
        else $error("history bank read on consecutive clocks (bank %0d)", BANK);
      assert (capture_enable == $past(memory_enable && read_enable, 2))
        else $error("history capture not on the second edge (bank %0d)", BANK);
    end
  end

endmodule
