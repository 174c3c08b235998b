module ring_node #(
  parameter logic [7:0] RING_ADDRESS = 8'h21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [6:0]  register_address,
  input  logic [15:0] read_data,
  output logic        write_enable,
  output logic [15:0] write_data
);

  logic       input_valid_last;
  logic       synced;
  logic       seen_idle;
  logic       forward;
  logic [2:0] byte_count;
  logic       address_match;
  logic       write_packet;
  logic       read_hit;
  logic [7:0] write_high;
  logic [7:0] read_low;

  // sampled through reset (no reset of its own), so a packet that starts on
  // the first edge after release is recognized as a start
  always_ff @(posedge clk) begin
    input_valid_last <= ring_in_valid;
  end

  // framing
  assign seen_idle = synced | ~input_valid_last;
  assign forward = ring_in_valid & seen_idle;
  assign read_hit = address_match & ~write_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else begin
      synced <= seen_idle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (!forward) begin
      byte_count <= '0;
    end else if (byte_count != 3'd5) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // header and data bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_match <= 1'b0;
      write_packet <= 1'b0;
      register_address <= '0;
      write_high <= '0;
      read_low <= '0;
    end else if (forward) begin
      if (byte_count == 3'd0) begin
        address_match <= ring_in_data == RING_ADDRESS;
      end
      if (byte_count == 3'd1) begin
        write_packet <= ring_in_data[7];
        register_address <= ring_in_data[6:0];
      end
      // both bytes of a read are taken on one edge, so a status update
      // cannot fall between them
      if (byte_count == 3'd2) begin
        write_high <= ring_in_data;
        read_low <= read_data[7:0];
      end
    end
  end

  // forwarding with read substitution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= forward;
      if (forward) begin
        if (read_hit && byte_count == 3'd2) begin
          ring_out_data <= read_data[15:8];
        end else if (read_hit && byte_count == 3'd3) begin
          ring_out_data <= read_low;
        end else begin
          ring_out_data <= ring_in_data;
        end
      end
    end
  end

  // write on the idle cycle after exactly four bytes
  // the low data byte is still in the output register, because a write passes unchanged
  assign write_enable = ~ring_in_valid & (byte_count == 3'd4) & address_match & write_packet;
  assign write_data = {write_high, ring_out_data};

endmodule
