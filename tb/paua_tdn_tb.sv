`timescale 1ns/1ps

module paua_tdn_tb;

  localparam int HEADER_DEPTH = 16;
  localparam int PIXEL_DEPTH = 1 << 14;
  localparam int TAP_DEPTH = 1 << 19;
  localparam int RING_DEPTH = 1 << 14;
  localparam int LINE_DEPTH = 1 << 13;
  localparam int WORD_DEPTH = 1 << 19;
  localparam int SEGMENT_DEPTH = 256;
  localparam int COLUMNS = 224;
  localparam int TRUTH_DEPTH = COLUMNS * 172;
  localparam int RING_HALF_PERIOD_PS = 20000;
  localparam int RING_PHASE_PS = 3001;
  localparam int MAGIC = 32'h5041_5541;

  // pixel program opcodes
  localparam logic [3:0] PIXEL_END = 4'd0;
  localparam logic [3:0] PIXEL_LINE = 4'd1;
  localparam logic [3:0] PIXEL_IDLE = 4'd2;
  localparam logic [3:0] PIXEL_RESET = 4'd3;
  localparam logic [3:0] PIXEL_CHECK = 4'd4;

  // ring program opcodes
  localparam logic [3:0] RING_END = 4'd0;
  localparam logic [3:0] RING_WAIT = 4'd1;
  localparam logic [3:0] RING_IDLE = 4'd2;
  localparam logic [3:0] RING_RAW = 4'd3;
  localparam logic [3:0] RING_WRITE = 4'd4;
  localparam logic [3:0] RING_READ = 4'd5;
  localparam logic [3:0] RING_RESET = 4'd6;
  localparam logic [3:0] RING_EXPECT = 4'd7;
  localparam logic [3:0] RING_CHECK = 4'd8;

  // line record modes
  localparam logic [1:0] MODE_COMPARE = 2'd0;
  localparam logic [1:0] MODE_FLAGGED = 2'd1;
  localparam logic [1:0] MODE_RESET = 2'd2;

  // ring run states
  localparam int RUN_NONE = 0;
  localparam int RUN_TAKE = 1;
  localparam int RUN_DROP = 2;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h10;
  localparam logic [6:0] REG_APPLIED_EPS = 7'h11;

  // ports
  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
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
  logic        ring_rst_n = 1'b0;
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

  // case data
  logic [31:0]  header [0:HEADER_DEPTH-1];
  logic [63:0]  pixel_program [0:PIXEL_DEPTH-1];
  logic [47:0]  taps [0:TAP_DEPTH-1];
  logic [63:0]  ring_program [0:RING_DEPTH-1];
  logic [127:0] lines [0:LINE_DEPTH-1];
  logic [31:0]  words [0:WORD_DEPTH-1];
  logic [31:0]  truth [0:TRUTH_DEPTH-1];
  logic [15:0]  segments [0:SEGMENT_DEPTH-1];

  string       test_name = "";
  real         pix_period_ns = 11.428;
  int unsigned window_size = 0;
  int unsigned half_window = 0;
  int unsigned line_count = 0;
  int unsigned word_count = 0;
  int unsigned segment_count = 0;
  int unsigned total_steps = 0;
  int unsigned truth_tolerance = 0;
  logic [7:0]  node_address = 8'h21;
  logic        print_figures = 1'b0;
  logic        require_bank_ends = 1'b0;
  logic        loaded = 1'b0;

  int unsigned error_count = 0;
  int unsigned max_errors = 20;
  logic        pixel_done = 1'b0;
  logic        ring_done = 1'b0;

  task automatic fail(input string message);
    error_count++;
    $display("error: %0.1f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // garbage for idle inputs
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_noise(input logic [63:0] state);
    logic [63:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // load
  initial begin
    string folder;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < HEADER_DEPTH; i++) header[i] = '0;
    if (test_name != "") $readmemh({folder, "header.hex"}, header);
    if (header[0] != MAGIC) begin
      $display("error: no case under %s (give +test=NAME)", folder);
      $display("BENCH FAIL");
      $finish;
    end else begin
      load_case(folder);
    end
  end

  task automatic load_case(input string folder);
    $readmemh({folder, "pixel.hex"}, pixel_program, 0, header[2] - 1);
    $readmemh({folder, "ring.hex"}, ring_program, 0, header[3] - 1);
    if (header[4] != 0) $readmemh({folder, "lines.hex"}, lines, 0, header[4] - 1);
    if (header[5] != 0) $readmemh({folder, "words.hex"}, words, 0, header[5] - 1);
    if (header[6] != 0) $readmemh({folder, "truth.hex"}, truth, 0, header[6] - 1);
    $readmemh({folder, "segments.hex"}, segments, 0, header[7] - 1);
    if (header[12] != 0) $readmemh({folder, "taps.hex"}, taps, 0, header[12] - 1);
    window_size = header[1];
    half_window = (window_size - 1) / 2;
    line_count = header[4];
    word_count = header[5];
    segment_count = header[7];
    total_steps = header[8];
    print_figures = header[9][0];
    require_bank_ends = header[9][1];
    truth_tolerance = header[10];
    node_address = header[11][7:0];
    if (pixel_program[header[2] - 1][63:60] != PIXEL_END || ring_program[header[3] - 1][63:60] != RING_END) begin
      $display("error: %s programs do not end in END", folder);
      $display("BENCH FAIL");
      $finish;
    end else begin
      $display("case %s: window %0d, %0d steps, %0d lines, %0d words", test_name, window_size, total_steps,
               line_count, word_count);
      loaded = 1'b1;
    end
  endtask

  // clocks
  initial begin
    wait (loaded);
    forever begin
      #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
    end
  end

  initial begin
    wait (loaded);
    #(RING_PHASE_PS * 1ps);
    forever begin
      #(RING_HALF_PERIOD_PS * 1ps) ring_clk = ~ring_clk;
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #((real'(total_steps) * 1.25 + 20000.0) * pix_period_ns * 1ns);
    $display("error: watchdog expired after %0.1f ns (pixel program %s, ring program %s)", $realtime,
             pixel_done ? "done" : "running", ring_done ? "done" : "running");
    $display("BENCH FAIL");
    $finish;
  end

  // segments: alternatives that the output may follow
  logic [3:0] alive [0:SEGMENT_DEPTH-1];

  function automatic int alternative_count(input int segment);
    return int'(segments[segment][2:0]);
  endfunction

  // depth monitor state
  int unsigned step = 0;
  int unsigned tap_cycles = 0;
  int unsigned words_out = 0;
  int unsigned line_index = 0;
  int unsigned word_base = 0;
  int unsigned column = 0;
  int          latency = -1;
  int          min_margin = 1 << 30;
  logic        depth_checking = 1'b0;
  logic        gap_needed = 1'b0;
  logic        reset_event = 1'b0;
  logic        hold_known = 1'b0;
  logic [31:0] hold_data = '0;
  logic [35:0] bank_end_seen = '0;
  int unsigned bank_end_words = 0;
  int unsigned compared_words = 0;
  int unsigned truth_words = 0;

  function automatic int unsigned circular_distance(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] d;
    logic [13:0] negative;
    d = a - b;
    negative = b - a;
    return d[13] ? int'(negative) : int'(d);
  endfunction

  // moves word_base past the current record
  task automatic advance_record();
    logic [127:0] record;
    int count;
    record = lines[line_index];
    count = int'(record[71:64]);
    if (record[83:82] != MODE_RESET) begin
      word_base += count * alternative_count(int'(record[95:88]));
    end
    line_index++;
    column = 0;
  endtask

  task automatic check_word(input int unsigned now);
    logic [127:0] record;
    int unsigned anchor;
    int unsigned own_start;
    int unsigned count;
    int unsigned row;
    int unsigned period;
    int          segment;
    int          alternatives;
    logic [1:0]  mode;
    logic [3:0]  matched;
    logic [31:0] expected;
    int          margin;
    int unsigned address;

    if (line_index >= line_count || lines[line_index][83:82] == MODE_RESET) begin
      fail($sformatf("unexpected depth word %08h at step %0d", depth_data, now));
      return;
    end
    record = lines[line_index];
    anchor = record[31:0];
    own_start = record[63:32];
    count = record[71:64];
    row = record[79:72];
    mode = record[83:82];
    segment = int'(record[95:88]);
    period = record[127:96];
    alternatives = alternative_count(segment);

    // timing
    if (latency < 0) begin
      latency = int'(now) - int'(anchor) - int'(column);
      $display("pipeline depth P = %0d clocks (from the first word)", latency);
      if (latency < 0 || latency + int'(half_window) > 40)
        fail($sformatf("pipeline depth %0d exceeds the specification's 40 - h", latency));
    end else if (now != anchor + column + latency) begin
      fail($sformatf("word (%0d, %0d) at step %0d, expected at %0d", column, row, now, anchor + column + latency));
    end
    if (period != 0) begin
      margin = int'(half_window * period) + 40 - (int'(now) - int'(own_start + column));
      if (margin < min_margin) min_margin = margin;
      if (margin < 0)
        fail($sformatf("word (%0d, %0d) latency %0d over the bound %0d", column, row, now - own_start - column,
                       half_window * period + 40));
    end

    // marks
    if (depth_line_start != (column == 0) || depth_subframe_start != (column == 0 && record[80]) ||
        depth_frame_start != (column == 0 && record[81]))
      fail($sformatf("word (%0d, %0d) marks line/subframe/frame %b%b%b, expected %b%b%b", column, row,
                     depth_line_start, depth_subframe_start, depth_frame_start, column == 0,
                     column == 0 && record[80], column == 0 && record[81]));

    // data against every alternative still open
    matched = '0;
    for (int a = 0; a < alternatives; a++) begin
      expected = words[word_base + a * count + column];
      if (mode == MODE_FLAGGED) matched[a] = depth_data[31:18] == '0 && depth_data[0];
      else matched[a] = depth_data == expected;
    end
    if ((matched & alive[segment]) == '0) begin
      expected = words[word_base + column];
      if (mode == MODE_FLAGGED)
        fail($sformatf("flagged word (%0d, %0d) is %08h, expected depth 0 and the invalid flag", column, row,
                       depth_data));
      else
        fail($sformatf("word (%0d, %0d) is %08h, expected %08h (segment %0d)", column, row, depth_data, expected,
                       segment));
    end else if (alternatives > 1) begin
      alive[segment] = alive[segment] & matched;
    end
    compared_words++;

    // depth against the scene's true depths
    if (record[84]) begin
      logic [31:0] truth_word;
      truth_word = truth[row * COLUMNS + column];
      if (truth_word[28] && !depth_data[0] && !depth_data[3]) begin
        truth_words++;
        if (circular_distance(depth_data[31:18], truth_word[13:0]) > truth_tolerance &&
            circular_distance(depth_data[31:18], truth_word[27:14]) > truth_tolerance)
          fail($sformatf("word (%0d, %0d) depth %0d is not within %0d of %0d or %0d", column, row,
                         depth_data[31:18], truth_tolerance, truth_word[13:0], truth_word[27:14]));
      end
    end

    // history bank ends
    if (record[85] && mode == MODE_COMPARE && !depth_data[0]) begin
      address = row * 112 + column / 2;
      for (int k = 1; k <= 9; k++) begin
        if (address == 2048 * k - 1) bank_end_seen[(k - 1) * 4 + column % 2] = 1'b1;
        if (address == 2048 * k) bank_end_seen[(k - 1) * 4 + 2 + column % 2] = 1'b1;
        if (address == 2048 * k - 1 || address == 2048 * k) bank_end_words++;
      end
    end

    words_out++;
    column++;
    if (column == count) begin
      advance_record();
      gap_needed = 1'b1;
    end else begin
      gap_needed = 1'b0;
    end
  endtask

  task automatic check_depth(input int unsigned now);
    if (scan_out != '0) fail($sformatf("scan_out %b with scan_en low", scan_out));

    // a reset drops everything up to its marker
    if (reset_event) begin
      reset_event = 1'b0;
      if (depth_valid) fail("depth_valid high after pix_rst_n was asserted");
      while (line_index < line_count && lines[line_index][83:82] != MODE_RESET) advance_record();
      if (line_index >= line_count) fail("pixel reset without a reset marker in the expected output");
      else advance_record();
      gap_needed = 1'b0;
      hold_known = 1'b0;
      return;
    end

    if (!pix_rst_n) begin
      if (depth_valid) fail("depth_valid high in pixel reset");
      hold_known = 1'b0;
      return;
    end

    if (depth_valid) begin
      if (gap_needed) fail($sformatf("no idle clock between output lines at step %0d", now));
      check_word(now);
    end else begin
      gap_needed = 1'b0;
      if (depth_line_start || depth_subframe_start || depth_frame_start)
        fail($sformatf("marks line/subframe/frame %b%b%b with depth_valid low at step %0d", depth_line_start,
                       depth_subframe_start, depth_frame_start, now));
      if (hold_known && depth_data != hold_data)
        fail($sformatf("depth_data changed from %08h to %08h with depth_valid low", hold_data, depth_data));
      if (column != 0) begin
        fail($sformatf("depth_valid low inside an output line at column %0d, step %0d", column, now));
        advance_record();
      end else if (line_index < line_count && lines[line_index][83:82] != MODE_RESET) begin
        if (latency >= 0 && now >= lines[line_index][31:0] + latency) begin
          fail($sformatf("line %0d (row %0d) missing at step %0d", line_index, lines[line_index][79:72], now));
          advance_record();
        end else if (latency < 0 && now > lines[line_index][31:0] + 40 - half_window) begin
          fail($sformatf("first word overdue at step %0d", now));
          advance_record();
        end
      end
    end
    hold_data = depth_data;
    hold_known = 1'b1;
  endtask

  // pixel driver
  initial begin
    int unsigned pc;
    int unsigned left;
    int unsigned tap_pointer;
    logic [63:0] command;
    logic        in_line;
    logic        first;

    wait (loaded);
    for (int s = 0; s < SEGMENT_DEPTH; s++) alive[s] = 4'((1 << alternative_count(s)) - 1);
    pc = 0;
    left = 0;
    tap_pointer = 0;
    in_line = 1'b0;
    first = 1'b0;
    command = '0;

    forever begin
      @(negedge pix_clk);
      if (depth_checking) check_depth(step - 1);

      // fetch until a command takes clocks
      while (left == 0 && !pixel_done) begin
        command = pixel_program[pc];
        pc++;
        case (command[63:60])
          PIXEL_END: pixel_done = 1'b1;
          PIXEL_LINE: begin
            left = command[8:0];
            tap_pointer = command[47:20];
            in_line = 1'b1;
            first = 1'b1;
          end
          PIXEL_IDLE: begin
            left = command[31:0];
            in_line = 1'b0;
          end
          PIXEL_RESET: begin
            pix_rst_n = command[0];
            if (!command[0] && depth_checking) reset_event = 1'b1;
          end
          PIXEL_CHECK: depth_checking = command[0];
          default: begin
            fail($sformatf("unknown pixel command %016h", command));
            pixel_done = 1'b1;
          end
        endcase
      end

      noise = next_noise(noise);
      if (left != 0 && in_line) begin
        tap_valid = 1'b1;
        tap_line_start = first && command[12];
        tap_subframe_start = first && command[13];
        tap_frame_start = first && command[14];
        {tap_3, tap_2, tap_1, tap_0} = taps[tap_pointer];
        tap_pointer++;
        first = 1'b0;
        tap_cycles++;
      end else begin
        tap_valid = 1'b0;
        {tap_frame_start, tap_subframe_start, tap_line_start} = noise[2:0];
        {tap_3, tap_2, tap_1, tap_0} = noise[63:16];
      end
      if (left != 0) left--;
      step++;
    end
  end

  // ring node reference
  logic [15:0] registers [0:15];
  logic        sync_first = 1'b0;
  logic        sync_second = 1'b0;
  logic        previous_valid = 1'b0;
  int          run_state = RUN_NONE;
  int unsigned run_length = 0;
  logic [7:0]  run_bytes [0:3];
  logic        apply_pending = 1'b0;
  logic [6:0]  apply_address = '0;
  logic [15:0] apply_data = '0;
  logic [15:0] read_value = '0;
  logic        read_from_pixel = 1'b0;
  logic        expect_valid = 1'b0;
  logic [7:0]  expect_data = '0;
  logic        expect_status_byte = 1'b0;
  logic        expect_high = 1'b0;
  logic        ring_checking = 1'b0;

  // status expectations for the next read of STATUS or APPLIED_EPS
  int unsigned expect_count = 0;
  logic [15:0] expect_value [0:3];
  logic [15:0] expect_mask [0:3];
  logic [1:0]  expect_alternative [0:3];
  int          expect_segment = 0;
  int unsigned read_expect_count = 0;
  logic [15:0] read_expect_value [0:3];
  logic [15:0] read_expect_mask [0:3];
  logic [1:0]  read_expect_alternative [0:3];
  int          read_expect_segment = 0;
  int unsigned ring_packets = 0;
  int unsigned ring_cycle = 0;
  logic [7:0]  hold_ring_data = '0;

  function automatic logic [15:0] register_mask(input logic [6:0] address);
    case (address)
      7'h01: return 16'h0001;
      7'h02: return 16'h1FFF;
      7'h03: return 16'h0FFF;
      7'h04: return 16'hFFFF;
      7'h05: return 16'h00FF;
      7'h06: return 16'h0007;
      7'h07: return 16'h0003;
      7'h08: return 16'h0FFF;
      7'h09: return 16'h0FFF;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic registers_to_defaults();
    for (int i = 0; i < 16; i++) registers[i] = '0;
    registers[1] = 16'h0000;
    registers[2] = 16'h0400;
    registers[3] = 16'h0FFF;
    registers[4] = 16'h0040;
    registers[5] = 16'h0030;
    registers[6] = 16'h0007;
    registers[7] = 16'h0002;
    registers[8] = 16'h0100;
    registers[9] = 16'h0100;
  endtask

  function automatic logic [15:0] register_value(input logic [6:0] address);
    if (address == REG_ID) return 16'h7D00 | 16'(window_size);
    if (address >= 7'h01 && address <= 7'h09) return registers[address[3:0]];
    return 16'h0000;
  endfunction

  // one rising edge of the node, from the inputs that it sampled
  task automatic ring_model_edge(input logic reset_n, input logic in_valid, input logic [7:0] in_data);
    logic active;
    logic start;
    logic [6:0] address;

    // the node leaves reset on the second edge after the release, so the
    // third edge samples the first byte that it takes
    active = reset_n && sync_second;
    if (!reset_n) begin
      sync_first = 1'b0;
      sync_second = 1'b0;
    end else begin
      sync_second = sync_first;
      sync_first = 1'b1;
    end

    if (apply_pending && active && register_mask(apply_address) != '0)
      registers[apply_address[3:0]] = apply_data & register_mask(apply_address);
    apply_pending = 1'b0;
    if (!reset_n) begin
      registers_to_defaults();
      hold_ring_data = '0;
    end

    start = in_valid && !previous_valid;
    expect_valid = 1'b0;
    expect_data = in_data;
    expect_status_byte = 1'b0;
    if (in_valid) begin
      if (start) begin
        run_length = 0;
        run_state = active ? RUN_TAKE : RUN_DROP;
      end else if (!active) begin
        run_state = RUN_DROP;
      end
      if (run_length < 4) run_bytes[run_length] = in_data;
      run_length++;
      if (run_state == RUN_TAKE) begin
        expect_valid = 1'b1;
        if (run_length >= 3 && run_length <= 4 && run_bytes[0] == node_address && !run_bytes[1][7]) begin
          address = run_bytes[1][6:0];
          if (run_length == 3) begin
            read_value = register_value(address);
            read_from_pixel = address == REG_STATUS || address == REG_APPLIED_EPS;
            if (read_from_pixel) begin
              read_expect_count = expect_count;
              read_expect_segment = expect_segment;
              for (int i = 0; i < 4; i++) begin
                read_expect_value[i] = expect_value[i];
                read_expect_mask[i] = expect_mask[i];
                read_expect_alternative[i] = expect_alternative[i];
              end
              expect_count = 0;
            end
          end
          expect_data = run_length == 3 ? read_value[15:8] : read_value[7:0];
          expect_status_byte = read_from_pixel;
          expect_high = run_length == 3;
        end
      end
    end else begin
      if (previous_valid && run_state == RUN_TAKE && run_length == 4 && run_bytes[0] == node_address &&
          run_bytes[1][7] && active) begin
        apply_pending = 1'b1;
        apply_address = run_bytes[1][6:0];
        apply_data = {run_bytes[2], run_bytes[3]};
      end
      if (previous_valid && run_state == RUN_TAKE && run_length == 4) ring_packets++;
      run_state = RUN_NONE;
    end
    previous_valid = in_valid;
  endtask

  task automatic check_status_byte();
    logic [3:0] matched;
    logic [7:0] value;
    logic [7:0] mask;
    int alternatives;
    if (read_expect_count == 0) begin
      fail("read of a pixel-domain status register without an expectation");
      return;
    end
    matched = '0;
    for (int i = 0; i < int'(read_expect_count); i++) begin
      value = expect_high ? read_expect_value[i][15:8] : read_expect_value[i][7:0];
      mask = expect_high ? read_expect_mask[i][15:8] : read_expect_mask[i][7:0];
      if ((ring_out_data & mask) == (value & mask)) matched[read_expect_alternative[i]] = 1'b1;
    end
    alternatives = alternative_count(read_expect_segment);
    if ((matched & alive[read_expect_segment]) == '0)
      fail($sformatf("status byte %02h (%s) matches no expectation, first %04h mask %04h, segment %0d", ring_out_data,
                     expect_high ? "high" : "low", read_expect_value[0], read_expect_mask[0], read_expect_segment));
    else if (alternatives > 1)
      alive[read_expect_segment] = alive[read_expect_segment] & matched;
  endtask

  // downstream view: runs of exactly four bytes are packets
  int unsigned output_run = 0;
  int unsigned downstream_packets = 0;
  int unsigned downstream_cut_runs = 0;

  task automatic check_ring();
    if (ring_out_valid) begin
      output_run++;
    end else begin
      if (output_run == 4) downstream_packets++;
      else if (output_run != 0) downstream_cut_runs++;
      output_run = 0;
    end
    if (!ring_checking) begin
      hold_ring_data = ring_out_data;
      return;
    end
    if (!ring_out_valid && ring_out_data != hold_ring_data)
      fail($sformatf("ring_out_data %02h with ring_out_valid low, expected %02h held at ring cycle %0d", ring_out_data,
                     hold_ring_data, ring_cycle));
    hold_ring_data = ring_out_data;
    if (ring_out_valid != expect_valid) begin
      fail($sformatf("ring_out_valid %b, expected %b at ring cycle %0d", ring_out_valid, expect_valid, ring_cycle));
    end else if (expect_valid) begin
      if (expect_status_byte) check_status_byte();
      else if (ring_out_data != expect_data)
        fail($sformatf("ring_out_data %02h, expected %02h at ring cycle %0d", ring_out_data, expect_data,
                       ring_cycle));
    end
  endtask

  // ring driver: inputs change at the falling edge, after the outputs are checked
  task automatic ring_cycle_drive(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_model_edge(ring_rst_n, ring_in_valid, ring_in_data);
    check_ring();
    ring_cycle++;
    noise = next_noise(noise);
    ring_in_valid = valid;
    ring_in_data = valid ? data : noise[47:40];
  endtask

  initial begin
    int unsigned pc;
    logic [63:0] command;
    logic [7:0] garbage;

    wait (loaded);
    registers_to_defaults();
    for (int i = 0; i < 4; i++) run_bytes[i] = '0;
    pc = 0;
    while (!ring_done) begin
      command = ring_program[pc];
      pc++;
      case (command[63:60])
        RING_END: ring_done = 1'b1;
        RING_WAIT: while (step < command[31:0]) ring_cycle_drive(1'b0, 8'h00);
        RING_IDLE: repeat (command[31:0]) ring_cycle_drive(1'b0, 8'h00);
        RING_RAW: ring_cycle_drive(command[8], command[7:0]);
        RING_WRITE: begin
          ring_cycle_drive(1'b1, command[31:24]);
          ring_cycle_drive(1'b1, {1'b1, command[22:16]});
          ring_cycle_drive(1'b1, command[15:8]);
          ring_cycle_drive(1'b1, command[7:0]);
        end
        RING_READ: begin
          garbage = noise[23:16];
          ring_cycle_drive(1'b1, command[31:24]);
          ring_cycle_drive(1'b1, {1'b0, command[22:16]});
          ring_cycle_drive(1'b1, garbage);
          ring_cycle_drive(1'b1, ~garbage);
        end
        RING_RESET: ring_rst_n = command[0];
        RING_EXPECT: begin
          if (expect_count < 4) begin
            expect_value[expect_count] = command[15:0];
            expect_mask[expect_count] = command[31:16];
            expect_alternative[expect_count] = command[33:32];
            expect_count++;
          end
          expect_segment = int'(command[47:40]);
        end
        RING_CHECK: ring_checking = command[0];
        default: begin
          fail($sformatf("unknown ring command %016h", command));
          ring_done = 1'b1;
        end
      endcase
    end
    forever ring_cycle_drive(1'b0, 8'h00);
  end

  // end of run
  initial begin
    logic [3:0] previous;
    int         previous_choice [0:15];
    wait (loaded);
    wait (pixel_done && ring_done);
    @(negedge pix_clk);
    @(negedge pix_clk);

    if (line_index != line_count)
      fail($sformatf("%0d of %0d expected output lines never came", line_count - line_index, line_count));
    if (word_base != word_count) fail($sformatf("word pointer %0d, word file holds %0d", word_base, word_count));

    // alternatives: one must survive, and a sweep moves from old to new once
    for (int g = 0; g < 16; g++) previous_choice[g] = -1;
    for (int s = 0; s < int'(segment_count); s++) begin
      int group;
      int choice;
      group = int'(segments[s][7:4]);
      if (alive[s] == '0) fail($sformatf("segment %0d matched no alternative", s));
      if (group != 0 && alternative_count(s) > 1) begin
        choice = -1;
        for (int a = 3; a >= 0; a--) if (alive[s][a]) choice = a;
        if (!$onehot(alive[s]))
          fail($sformatf("sweep segment %0d left undecided (alternatives %b)", s, alive[s]));
        if (choice < previous_choice[group])
          fail($sformatf("sweep segment %0d took alternative %0d after %0d", s, choice, previous_choice[group]));
        $display("sweep %0d segment %0d: alternative %0d", group, s, choice);
        previous_choice[group] = choice;
      end
    end

    if (require_bank_ends) begin
      $display("history bank-end pixels compared with valid depth: %0d of 36 (%0d words)", $countones(bank_end_seen),
               bank_end_words);
      if (bank_end_seen != '1) fail($sformatf("bank-end pixels not all compared: %b", bank_end_seen));
    end
    if (truth_words != 0) $display("words checked against true depth: %0d", truth_words);
    $display("depth words %0d, compared %0d, tap clocks %0d", words_out, compared_words, tap_cycles);
    $display("ring packets taken %0d; downstream %0d packets and %0d runs of another length", ring_packets,
             downstream_packets, downstream_cut_runs);

    if (print_figures) begin
      $display("FIGURE pixels_per_clock %0.4f", tap_cycles == 0 ? 0.0 : real'(words_out) / real'(tap_cycles));
      $display("FIGURE latency_margin_clocks %0d", min_margin);
    end
    if (error_count != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
