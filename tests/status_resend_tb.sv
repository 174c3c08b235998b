`timescale 1ns/1ps

module status_resend_tb;

  localparam int COLUMNS = 224;
  localparam int ROWS = 172;
  localparam int BLANKING = 8;
  localparam int SHORT_LINE = 16;
  localparam int RING_HALF_PERIOD_NS = 20;
  localparam real RING_PHASE_NS = 7.3;
  localparam int WATCHDOG_CLOCKS = 80000;
  localparam int LATE_LINE = 170;
  localparam int LATE_LINE_PIXELS = 61;
  localparam int SHORT_ROW = 10;

  localparam logic [7:0]  NODE_ADDRESS = 8'h21;
  localparam logic [6:0]  REG_ID = 7'h00;
  localparam logic [6:0]  REG_EPS = 7'h04;
  localparam logic [6:0]  REG_STATUS = 7'h10;
  localparam logic [6:0]  REG_APPLIED_EPS = 7'h11;
  localparam logic [15:0] ID_VALUE = 16'h7D03;
  localparam logic [15:0] EPS_DEFAULT = 16'h0040;
  localparam logic [15:0] EPS_VALUE = 16'h0123;
  localparam logic [7:0]  READ_FILL = 8'hA5;

  // a transfer across the domains is given the 20 ring clocks that the
  // configuration takes after both resets. The resent status must be held
  // one transfer after the ring logic leaves reset on the second edge.
  localparam int TRANSFER_CLOCKS = 20;
  localparam int RESEND_EDGE = 2 + TRANSFER_CLOCKS;
  localparam int POLL_READS = 10;

  // a status change at a frame mark must be held by the fifth ring edge after
  // the mark is sampled. The pixel side needs three pixel clocks (input
  // register, applied set, request), which end before the second edge. The
  // request synchronizer takes edges 2 and 3, the capture edge 4, and edge 5 is
  // spare. The read whose data byte is sampled on edge 6 must carry it.
  localparam int CHANGE_EDGE = 6;
  localparam int CHANGES = 16;

  // ports
  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        tap_valid = 1'b0;
  logic        tap_frame_start = 1'b0;
  logic        tap_subframe_start = 1'b0;
  logic        tap_line_start = 1'b0;
  logic [11:0] tap_0 = '0;
  logic [11:0] tap_1 = '0;
  logic [11:0] tap_2 = '0;
  logic [11:0] tap_3 = '0;
  logic        depth_valid;
  logic        depth_frame_start;
  logic        depth_subframe_start;
  logic        depth_line_start;
  logic [31:0] depth_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  paua_tdn dut (
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_rst_n),
    .tap_valid            (tap_valid),
    .tap_frame_start      (tap_frame_start),
    .tap_subframe_start   (tap_subframe_start),
    .tap_line_start       (tap_line_start),
    .tap_0                (tap_0),
    .tap_1                (tap_1),
    .tap_2                (tap_2),
    .tap_3                (tap_3),
    .depth_valid          (depth_valid),
    .depth_frame_start    (depth_frame_start),
    .depth_subframe_start (depth_subframe_start),
    .depth_line_start     (depth_line_start),
    .depth_data           (depth_data),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  real         pix_period_ns = 10.0;
  string       test_name = "format_error";
  int unsigned first_read = 3;
  logic        started = 1'b0;
  int unsigned error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("error: %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("%0d errors", error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  initial begin
    wait (started);
    forever #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    wait (started);
    #(RING_PHASE_NS);
    forever #(RING_HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // watchdog
  initial begin
    wait (started);
    #(real'(WATCHDOG_CLOCKS) * pix_period_ns);
    $display("error: watchdog expired after %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // depth ports: the marks are low whenever depth_valid is low
  int unsigned line_words = 0;
  int unsigned one_word_lines = 0;
  logic        marks_held = 1'b0;

  always @(negedge pix_clk) begin
    if (!pix_rst_n) begin
      line_words = 0;
      marks_held = 1'b0;
    end else if (depth_valid) begin
      if (depth_line_start) begin
        if (line_words == 1) one_word_lines++;
        line_words = 0;
      end
      line_words++;
      marks_held = 1'b0;
    end else begin
      if (line_words == 1) one_word_lines++;
      line_words = 0;
      if ((depth_line_start || depth_subframe_start || depth_frame_start) && !marks_held) begin
        fail($sformatf("marks line/subframe/frame %b%b%b with depth_valid low", depth_line_start,
                       depth_subframe_start, depth_frame_start));
        marks_held = 1'b1;
      end
    end
  end

  // ring edges, counted from the start
  int unsigned ring_edge = 0;
  int unsigned release_edge = 0;

  always @(posedge ring_clk) ring_edge++;

  // ring output monitor
  logic [31:0] out_packets [$];
  int unsigned out_edges [$];
  logic [31:0] run_bytes = '0;
  int unsigned run_length = 0;
  int unsigned run_edge = 0;
  int unsigned forwarded_bytes = 0;
  logic [7:0]  held_data = '0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_out_valid) fail("ring_out_valid high in ring reset");
      if (ring_out_data != '0) fail($sformatf("ring_out_data %02h in ring reset", ring_out_data));
      run_length = 0;
      held_data = '0;
    end else if (ring_out_valid) begin
      if (run_length == 0) run_edge = ring_edge;
      run_bytes = {run_bytes[23:0], ring_out_data};
      run_length++;
      forwarded_bytes++;
      held_data = ring_out_data;
    end else begin
      if (ring_out_data != held_data)
        fail($sformatf("ring_out_data changed from %02h to %02h with ring_out_valid low", held_data, ring_out_data));
      if (run_length == 4) begin
        out_packets.push_back(run_bytes);
        out_edges.push_back(run_edge);
      end else if (run_length != 0) begin
        fail($sformatf("run of %0d bytes on the ring output", run_length));
      end
      run_length = 0;
    end
  end

  // ring driver
  task automatic ring_send(input logic [31:0] packet, input int unsigned first_edge, output int unsigned sent_edge);
    do @(negedge ring_clk); while (ring_edge + 1 < first_edge);
    sent_edge = ring_edge + 1;
    for (int index = 3; index >= 0; index--) begin
      if (index != 3) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[8 * index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_take(input logic [31:0] sent, input int unsigned sent_edge, output logic [31:0] returned,
                           output logic found);
    int unsigned out_edge;
    for (int cycle = 0; cycle < 4 && out_packets.size() == 0; cycle++) @(posedge ring_clk);
    found = out_packets.size() != 0;
    returned = 'x;
    if (!found) begin
      fail($sformatf("packet %08h sampled on edge %0d was not forwarded", sent, sent_edge));
      return;
    end
    returned = out_packets.pop_front();
    // a byte on the input in one cycle is on the output in the next
    out_edge = out_edges.pop_front();
    if (out_edge != sent_edge)
      fail($sformatf("packet %08h sampled on edge %0d is forwarded on edge %0d, expected %0d", sent, sent_edge,
                     out_edge, sent_edge));
    if (returned[31:16] != sent[31:16])
      fail($sformatf("packet %08h forwarded as %08h", sent, returned));
  endtask

  task automatic ring_send_dropped(input logic [31:0] packet, input int unsigned first_edge, input string what);
    int unsigned sent_edge;
    int unsigned bytes_before;
    bytes_before = forwarded_bytes;
    ring_send(packet, first_edge, sent_edge);
    repeat (4) @(posedge ring_clk);
    if (forwarded_bytes != bytes_before || out_packets.size() != 0)
      fail($sformatf("%s was forwarded", what));
    out_packets.delete();
    out_edges.delete();
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] value);
    logic [31:0] packet;
    logic [31:0] returned;
    int unsigned sent_edge;
    logic        found;
    packet = {NODE_ADDRESS, 1'b1, address, value};
    ring_send(packet, 0, sent_edge);
    ring_take(packet, sent_edge, returned, found);
    if (found && returned != packet) fail($sformatf("write %08h forwarded as %08h", packet, returned));
  endtask

  task automatic ring_read_at(input logic [6:0] address, input int unsigned first_edge, output logic [15:0] value,
                              output int unsigned data_edge);
    logic [31:0] packet;
    logic [31:0] returned;
    int unsigned sent_edge;
    logic        found;
    packet = {NODE_ADDRESS, 1'b0, address, READ_FILL, READ_FILL};
    ring_send(packet, first_edge, sent_edge);
    ring_take(packet, sent_edge, returned, found);
    value = returned[15:0];
    data_edge = sent_edge + 2;
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    int unsigned data_edge;
    ring_read_at(address, 0, value, data_edge);
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [15:0] want, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== want) fail($sformatf("%s reads %04h, expected %04h", what, value, want));
  endtask

  // read until the masked value shows, within a number of ring clocks
  task automatic ring_wait_for(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] want,
                               input int unsigned clocks, input string what, output logic [15:0] value);
    int unsigned data_edge;
    int unsigned last_edge;
    last_edge = ring_edge + clocks;
    do ring_read_at(address, 0, value, data_edge);
    while ((value & mask) !== want && data_edge < last_edge);
    if ((value & mask) !== want)
      fail($sformatf("%s reads %04h after %0d ring clocks, expected %04h under mask %04h", what, value, clocks,
                     want, mask));
  endtask

  task automatic ring_idle(input int unsigned clocks);
    repeat (clocks) @(negedge ring_clk);
  endtask

  // resets are asserted and released away from the ring edges
  task automatic ring_reset_release();
    @(posedge ring_clk);
    #10;
    ring_rst_n = 1'b1;
    release_edge = ring_edge;
  endtask

  // pixel driver
  task automatic pixel_idle(input int unsigned clocks);
    repeat (clocks) begin
      @(negedge pix_clk);
      tap_valid = 1'b0;
      tap_line_start = 1'b0;
      tap_subframe_start = 1'b0;
      tap_frame_start = 1'b0;
    end
  endtask

  task automatic pixel_line(input int unsigned row, input int unsigned pixels, input logic subframe_mark,
                            input logic frame_mark);
    for (int unsigned column = 0; column < pixels; column++) begin
      @(negedge pix_clk);
      tap_valid = 1'b1;
      tap_line_start = column == 0;
      tap_subframe_start = column == 0 && subframe_mark;
      tap_frame_start = column == 0 && frame_mark;
      tap_0 = 12'(1800 + 3 * column + row);
      tap_1 = 12'(1400 + column);
      tap_2 = 12'(600 + 2 * row);
      tap_3 = 12'(900 + (column ^ row) % 64);
    end
  endtask

  // status after a ring reset
  task automatic check_resend(input logic [15:0] status, input logic [15:0] applied_eps);
    logic [15:0] value;
    logic [15:0] want;
    logic [6:0]  address;
    logic        late;
    logic        wrong;
    logic        seen [2];
    string       name;
    int unsigned data_edge;
    int unsigned resend_edge;
    int unsigned errors_before;

    // an access on the first or second edge is dropped whole
    if (first_read < 3) begin
      errors_before = error_count;
      ring_send_dropped({NODE_ADDRESS, 1'b0, REG_STATUS, READ_FILL, READ_FILL}, release_edge + first_read,
                        $sformatf("read of STATUS sampled on edge %0d after the ring reset release", first_read));
      if (error_count == errors_before)
        $display("read of STATUS sampled on edge %0d after the ring reset release was dropped", first_read);
    end

    // each byte reads its reset value or the status until the bound, and the status from then on
    seen = '{1'b0, 1'b0};
    resend_edge = 0;
    for (int read = 0; read < POLL_READS; read++) begin
      if (read % 2 == 0) begin
        address = REG_STATUS;
        name = "STATUS";
        want = status;
      end else begin
        address = REG_APPLIED_EPS;
        name = "APPLIED_EPS";
        want = applied_eps;
      end
      ring_read_at(address, read == 0 ? release_edge + first_read : 0, value, data_edge);
      late = data_edge >= release_edge + RESEND_EDGE;
      $display("%s reads %04h on edge %0d after the ring reset release", name, value, data_edge - release_edge);
      wrong = 1'b0;
      for (int half = 0; half < 2; half++) begin
        if (value[8 * half +: 8] !== want[8 * half +: 8] && (value[8 * half +: 8] !== '0 || late || seen[read % 2]))
          wrong = 1'b1;
      end
      if (wrong && late)
        fail($sformatf("%s reads %04h on edge %0d after the ring reset release, expected %04h from edge %0d", name,
                       value, data_edge - release_edge, want, RESEND_EDGE));
      else if (wrong)
        fail($sformatf("%s reads %04h on edge %0d after the ring reset release, expected %04h or the reset value",
                       name, value, data_edge - release_edge, want));
      if (value === want && !seen[read % 2]) begin
        seen[read % 2] = 1'b1;
        if (resend_edge == 0) resend_edge = data_edge - release_edge;
      end
    end
    if (resend_edge != 0)
      $display("status read back on edge %0d after the ring reset release (bound %0d)", resend_edge, RESEND_EDGE);

    // the ring side's own registers are back at their defaults
    ring_expect(REG_EPS, EPS_DEFAULT, "EPS after the ring reset");
    ring_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // status changes at frame marks, each at another phase of the two clocks
  task automatic check_changes();
    logic [15:0] value;
    logic [15:0] eps;
    logic [15:0] previous;
    int unsigned mark_edge;
    int unsigned data_edge;

    previous = EPS_DEFAULT;
    for (int change = 0; change < CHANGES; change++) begin
      eps = 16'h0100 + 16'(change * 16'h0010);
      ring_write(REG_EPS, eps);
      ring_idle(2 * TRANSFER_CLOCKS);
      ring_expect(REG_APPLIED_EPS, previous, "APPLIED_EPS before the frame mark");

      fork
        begin
          pixel_idle(1 + change % 7);
          pixel_line(0, COLUMNS, 1'b1, 1'b1);
          pixel_idle(BLANKING);
        end
        begin
          @(posedge pix_clk iff (tap_valid && tap_frame_start));
          mark_edge = ring_edge;
          ring_read_at(REG_APPLIED_EPS, mark_edge + CHANGE_EDGE - 2, value, data_edge);
        end
      join

      if (value !== eps)
        fail($sformatf("APPLIED_EPS reads %04h with its data byte on ring edge %0d after frame mark %0d, expected %04h",
                       value, data_edge - mark_edge, change, eps));
      ring_expect(REG_APPLIED_EPS, eps, "APPLIED_EPS after the frame mark");
      previous = eps;
    end
    $display("%0d status changes read back on ring edge %0d after their frame marks", CHANGES, CHANGE_EDGE);
  endtask

  // short input lines, each a format error whose outcome is specified, at the built window size
  task automatic check_short_lines();
    logic [15:0] value;
    int unsigned half;

    ring_read(REG_ID, value);
    half = (int'(value[7:0]) - 1) / 2;
    $display("window %0d", value[7:0]);

    // line SHORT_ROW with h + 1 pixels makes output row SHORT_ROW - h of a single word
    if (test_name == "short_row") begin
      for (int unsigned row = 0; row <= SHORT_ROW + 1; row++) begin
        pixel_line(row, row == SHORT_ROW ? half + 1 : COLUMNS, row == 0, row == 0);
        pixel_idle(BLANKING);
      end
      pixel_idle(2 * (COLUMNS + BLANKING));
      $display("output lines of one word: %0d", one_word_lines);
      if (one_word_lines == 0) fail("no output line of one word");
    end

    // a line 170 of an odd number of pixels starts the first timer line while line 171 still enters
    if (test_name == "late_line") begin
      for (int unsigned row = 0; row < ROWS; row++) begin
        pixel_line(row, row == LATE_LINE ? LATE_LINE_PIXELS : COLUMNS, row == 0, row == 0);
        pixel_idle(BLANKING);
      end
      pixel_idle((half + 2) * (COLUMNS + BLANKING));
    end
    ring_wait_for(REG_STATUS, 16'hFFFF, 16'h0101, TRANSFER_CLOCKS, "STATUS after a short line", value);
  endtask

  // test
  initial begin
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] applied_eps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("first_read=%d", first_read));
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    if (test_name != "format_error" && test_name != "complete_subframe" && test_name != "frame_marks" &&
        test_name != "short_row" && test_name != "late_line") begin
      $display("error: unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (first_read < 1) begin
      $display("error: first_read must be 1 or more");
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, pix_clk %0.3f ns, first read on ring edge %0d after the ring reset release", test_name,
             pix_period_ns, first_read);

    // both domains in reset, asserted before the first clock edge
    #1;
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    started = 1'b1;

    // both domains out of reset
    ring_idle(4);
    pix_rst_n = 1'b1;
    ring_reset_release();
    ring_idle(2);
    ring_wait_for(REG_APPLIED_EPS, 16'hFFFF, EPS_DEFAULT, 3 * TRANSFER_CLOCKS, "APPLIED_EPS after both resets", value);
    ring_expect(REG_STATUS, 16'h0000, "STATUS after both resets");

    if (test_name == "frame_marks") begin
      check_changes();
      finish_run();
    end
    if (test_name == "short_row" || test_name == "late_line") begin
      check_short_lines();
      finish_run();
    end

    // programmed eps, applied at the frame mark
    ring_write(REG_EPS, EPS_VALUE);
    ring_expect(REG_EPS, EPS_VALUE, "EPS");
    ring_idle(2 * TRANSFER_CLOCKS);
    ring_expect(REG_APPLIED_EPS, EPS_DEFAULT, "APPLIED_EPS before the frame mark");

    // pixel side status away from its defaults
    if (test_name == "format_error") begin
      pixel_line(0, SHORT_LINE, 1'b1, 1'b1);
      pixel_idle(BLANKING + 16);
      pixel_line(1, COLUMNS, 1'b0, 1'b0);
      pixel_idle(BLANKING);
      ring_wait_for(REG_STATUS, 16'h0001, 16'h0001, TRANSFER_CLOCKS, "STATUS after a short line", value);
    end else begin
      for (int unsigned row = 0; row < ROWS; row++) begin
        pixel_line(row, COLUMNS, row == 0, row == 0);
        pixel_idle(BLANKING);
      end
      // the timer line starts one line period after line 171, so two more line periods cover its last word
      pixel_idle(2 * (COLUMNS + BLANKING));
      ring_wait_for(REG_STATUS, 16'h0002, 16'h0002, TRANSFER_CLOCKS, "STATUS after a complete subframe", value);
    end
    ring_wait_for(REG_APPLIED_EPS, 16'hFFFF, EPS_VALUE, TRANSFER_CLOCKS, "APPLIED_EPS after the frame mark", value);

    // pixel side status, read twice
    ring_idle(TRANSFER_CLOCKS);
    ring_read(REG_STATUS, status);
    ring_read(REG_APPLIED_EPS, applied_eps);
    ring_idle(2 * TRANSFER_CLOCKS);
    ring_expect(REG_STATUS, status, "STATUS before the ring reset");
    ring_expect(REG_APPLIED_EPS, applied_eps, "APPLIED_EPS before the ring reset");
    $display("status before the ring reset: STATUS %04h, APPLIED_EPS %04h", status, applied_eps);
    if (test_name == "format_error" && status[2:0] !== 3'b001)
      fail($sformatf("STATUS %04h after a short line, expected the format error alone in bits 2:0", status));
    if (test_name == "complete_subframe" && status !== 16'h0102)
      fail($sformatf("STATUS %04h after one complete subframe at frequency 0, expected 0102", status));
    if (applied_eps !== EPS_VALUE) fail($sformatf("APPLIED_EPS %04h, expected %04h", applied_eps, EPS_VALUE));

    // ring reset alone, with a read sent into it
    @(posedge ring_clk);
    #10;
    ring_rst_n = 1'b0;
    ring_send_dropped({NODE_ADDRESS, 1'b0, REG_STATUS, READ_FILL, READ_FILL}, 0, "read sent in ring reset");
    ring_reset_release();
    check_resend(status, applied_eps);

    // no frame mark yet, so the pixel side still runs on the programmed set
    ring_idle(2 * TRANSFER_CLOCKS);
    ring_expect(REG_STATUS, status, "STATUS after the ring reset");
    ring_expect(REG_APPLIED_EPS, applied_eps, "APPLIED_EPS after the ring reset");

    // the defaults apply at the next frame mark
    pixel_line(0, 1, 1'b1, 1'b1);
    pixel_idle(BLANKING);
    ring_wait_for(REG_APPLIED_EPS, 16'hFFFF, EPS_DEFAULT, TRANSFER_CLOCKS, "APPLIED_EPS after the next frame mark",
                  value);

    finish_run();
  end

endmodule
