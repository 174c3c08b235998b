module row_buffer (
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
  input  logic        centre_valid,
  input  logic [7:0]  centre_column,
  input  logic [2:0]  centre_slot,
  output logic [27:0] read_word_even,
  output logic [27:0] read_word_odd
);

  logic [9:0]  write_address;
  logic [1:0]  write_enable;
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

    // the slots of the entering, leaving, centre and timer rows never coincide
    always_comb begin
      assert (!(write_enable[side] && read_enable[side] && (write_address == read_address[side])))
        else $error("row buffer word read and written in the same clock");
    end

    sram_2p_1024x32 u_sram (
      .clk           (clk),
      .write_enable  (write_enable[side]),
      .write_address (write_address),
      .write_data    ({4'd0, enter_word}),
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
