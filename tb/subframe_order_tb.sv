`timescale 1ns/1ps

module subframe_order_tb;

  localparam int HEADER_DEPTH = 16;
  localparam int PIXEL_DEPTH = 1 << 14;
  localparam int TAP_DEPTH = 1 << 18;
  localparam int RING_DEPTH = 1 << 12;
  localparam int LINE_DEPTH = 1 << 11;
  localparam int WORD_DEPTH = 1 << 18;
  localparam int COLUMNS = 224;
  localparam real PIX_PERIOD_NS = 11.428;
  localparam int RING_HALF_PERIOD_PS = 20000;
  localparam int RING_PHASE_PS = 3001;
  localparam int MAGIC = 32'h4F52_4452;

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
  logic [63:0]  words [0:WORD_DEPTH-1];

  string       test_name = "";
  int unsigned window_size = 0;
  int unsigned half_window = 0;
  int unsigned line_count = 0;
  int unsigned word_count = 0;
  int unsigned total_steps = 0;
  int unsigned broken_records = 0;
  int unsigned record_words = 0;
  logic [7:0]  node_address = 8'h21;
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
    void'($value$plusargs("max_errors=%d", max_errors));
    folder = {"tests/cases/order/", test_name, "/"};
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
    if (header[8] != 0) $readmemh({folder, "taps.hex"}, taps, 0, header[8] - 1);
    window_size = header[1];
    half_window = (window_size - 1) / 2;
    line_count = header[4];
    word_count = header[5];
    total_steps = header[6];
    node_address = header[7][7:0];

    // a later line leaves whole or not at all, so every expected line starts with its marks, and only
    // a timer line (no latency bound) may be shorter than 224 words or end early
    broken_records = 0;
    record_words = 0;
    for (int i = 0; i < line_count; i++) begin
      if (lines[i][104:97] != '0 || lines[i][113:105] == '0 || lines[i][113:105] > 9'(COLUMNS) ||
          ((lines[i][113:105] != 9'(COLUMNS) || lines[i][96]) && lines[i][95:64] != '0) || !lines[i][122] ||
          lines[i][123] != (lines[i][121:114] == '0) || (lines[i][124] && !lines[i][123]))
        broken_records++;
      record_words += lines[i][113:105];
    end

    if (pixel_program[header[2] - 1][63:60] != PIXEL_END || ring_program[header[3] - 1][63:60] != RING_END) begin
      $display("error: %s programs do not end in END", folder);
      $display("BENCH FAIL");
      $finish;
    end else if (broken_records != 0 || word_count != record_words) begin
      $display("error: %s holds %0d line records that break the record rules", folder, broken_records);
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
      #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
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
    #((real'(total_steps) * 1.25 + 20000.0) * PIX_PERIOD_NS * 1ns);
    $display("error: watchdog expired after %0.1f ns (pixel program %s, ring program %s)", $realtime,
             pixel_done ? "done" : "running", ring_done ? "done" : "running");
    $display("BENCH FAIL");
    $finish;
  end

  // line records
  function automatic int unsigned record_anchor(input int unsigned index);
    return lines[index][31:0];
  endfunction

  function automatic int unsigned record_own_start(input int unsigned index);
    return lines[index][63:32];
  endfunction

  function automatic int unsigned record_bound(input int unsigned index);
    return lines[index][95:64];
  endfunction

  function automatic int unsigned record_count(input int unsigned index);
    return int'(lines[index][113:105]);
  endfunction

  // the line may end early, because a short input line enters it
  function automatic logic record_open(input int unsigned index);
    return lines[index][96];
  endfunction

  function automatic int unsigned record_row(input int unsigned index);
    return int'(lines[index][121:114]);
  endfunction

  function automatic int unsigned record_subframe(input int unsigned index);
    return int'(lines[index][127:125]);
  endfunction

  // depth monitor state
  int unsigned step = 0;
  int unsigned line_index = 0;
  int unsigned column = 0;
  int unsigned word_pointer = 0;
  int          latency = -1;
  int          min_margin = 1 << 30;
  logic        depth_checking = 1'b0;
  logic        hold_known = 1'b0;
  logic [31:0] hold_data = '0;
  logic        extra_run = 1'b0;
  int unsigned words_out = 0;
  int unsigned compared_words = 0;
  int unsigned masked_words = 0;
  int unsigned missing_words = 0;
  int unsigned extra_words = 0;
  int unsigned open_words = 0;

  function automatic int unsigned expected_step();
    return record_anchor(line_index) + column + int'(latency);
  endfunction

  task automatic next_record();
    line_index++;
    column = 0;
  endtask

  // the rest of a line whose word did not come is counted as missing, unless the line may end early
  task automatic skip_record(input int unsigned now);
    int unsigned left;
    left = record_count(line_index) - column;
    if (record_open(line_index)) begin
      open_words += left;
    end else begin
      fail($sformatf("word (%0d, %0d) of subframe %0d missing at step %0d; %0d words of the line skipped", column,
                     record_row(line_index), record_subframe(line_index), now, left));
      missing_words += left;
    end
    word_pointer += left;
    next_record();
  endtask

  task automatic check_word(input int unsigned now);
    logic [127:0] record;
    logic [63:0]  entry;
    logic         first;
    logic         want_line;
    logic         want_subframe;
    logic         want_frame;
    int unsigned  row;
    int unsigned  bound;
    int           margin;

    record = lines[line_index];
    row = record_row(line_index);
    first = column == 0;
    want_line = first && record[122];
    want_subframe = first && record[123];
    want_frame = first && record[124];

    bound = record_bound(line_index);
    if (bound != 0) begin
      margin = int'(bound) - (int'(now) - int'(record_own_start(line_index) + column));
      if (margin < min_margin) min_margin = margin;
      if (margin < 0)
        fail($sformatf("word (%0d, %0d) latency %0d over the bound %0d", column, row,
                       now - record_own_start(line_index) - column, bound));
    end

    if (depth_line_start != want_line || depth_subframe_start != want_subframe || depth_frame_start != want_frame)
      fail($sformatf("word (%0d, %0d) of subframe %0d marks line/subframe/frame %b%b%b, expected %b%b%b", column, row,
                     record_subframe(line_index), depth_line_start, depth_subframe_start, depth_frame_start,
                     want_line, want_subframe, want_frame));

    entry = words[word_pointer];
    if (((depth_data ^ entry[31:0]) & entry[63:32]) != '0)
      fail($sformatf("word (%0d, %0d) of subframe %0d is %08h, expected %08h under mask %08h", column, row,
                     record_subframe(line_index), depth_data, entry[31:0], entry[63:32]));
    if (entry[63:32] != '1) masked_words++;
    compared_words++;
    word_pointer++;
    column++;
    if (column == record_count(line_index)) next_record();
  endtask

  task automatic check_depth(input int unsigned now);
    logic due;

    if (scan_out != '0) fail($sformatf("scan_out %b with scan_en low", scan_out));
    if (!pix_rst_n) begin
      if (depth_valid) fail("depth_valid high in pixel reset");
      hold_known = 1'b0;
      return;
    end

    // the first word fixes the pipeline depth
    if (latency < 0 && line_index < line_count) begin
      if (depth_valid) begin
        latency = int'(now) - int'(record_anchor(line_index)) - int'(column);
        $display("pipeline depth P = %0d clocks (from the first word)", latency);
        if (latency < 0 || latency + int'(half_window) > 40) begin
          fail($sformatf("pipeline depth %0d exceeds the specification's 40 - h", latency));
          latency = 40 - int'(half_window);
        end
      end else if (now > record_anchor(line_index) + column + 40 - half_window) begin
        fail($sformatf("first word overdue at step %0d", now));
        latency = 40 - int'(half_window);
      end
    end
    while (latency >= 0 && line_index < line_count && expected_step() < now) skip_record(now);
    due = latency >= 0 && line_index < line_count && expected_step() == now;

    if (due) begin
      extra_run = 1'b0;
      if (depth_valid) begin
        words_out++;
        check_word(now);
      end else begin
        skip_record(now);
      end
    end else if (depth_valid) begin
      words_out++;
      extra_words++;
      if (!extra_run) begin
        if (line_index < line_count)
          fail($sformatf("unexpected depth word %08h (marks %b%b%b) at step %0d; next is (%0d, %0d) of subframe %0d at %0d",
                         depth_data, depth_line_start, depth_subframe_start, depth_frame_start, now, column,
                         record_row(line_index), record_subframe(line_index), expected_step()));
        else
          fail($sformatf("unexpected depth word %08h at step %0d after the last line", depth_data, now));
      end
      extra_run = 1'b1;
    end else begin
      extra_run = 1'b0;
      if (depth_line_start || depth_subframe_start || depth_frame_start)
        fail($sformatf("marks line/subframe/frame %b%b%b with depth_valid low at step %0d", depth_line_start,
                       depth_subframe_start, depth_frame_start, now));
      if (hold_known && depth_data != hold_data)
        fail($sformatf("depth_data changed from %08h to %08h with depth_valid low", hold_data, depth_data));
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
    pc = 0;
    left = 0;
    tap_pointer = 0;
    in_line = 1'b0;
    first = 1'b0;
    command = '0;
    column = 0;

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
            if (!command[0] && depth_checking) fail("pixel reset inside a checked run");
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
  logic [6:0]  read_address = '0;
  logic        read_from_pixel = 1'b0;
  logic        expect_valid = 1'b0;
  logic [7:0]  expect_data = '0;
  logic        expect_status_byte = 1'b0;
  logic        expect_high = 1'b0;
  logic        ring_checking = 1'b0;

  // expectation for the next read of STATUS or APPLIED_EPS
  logic        expect_known = 1'b0;
  logic [15:0] expect_value = '0;
  logic [15:0] expect_mask = '0;
  logic        read_expect_known = 1'b0;
  logic [15:0] read_expect_value = '0;
  logic [15:0] read_expect_mask = '0;
  logic [7:0]  status_high = '0;
  int unsigned status_reads = 0;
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
            read_address = address;
            read_from_pixel = address == REG_STATUS || address == REG_APPLIED_EPS;
            if (read_from_pixel) begin
              read_expect_known = expect_known;
              read_expect_value = expect_value;
              read_expect_mask = expect_mask;
              expect_known = 1'b0;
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
    logic [7:0] value;
    logic [7:0] mask;
    if (!read_expect_known) begin
      fail("read of a pixel-domain status register without an expectation");
      return;
    end
    value = expect_high ? read_expect_value[15:8] : read_expect_value[7:0];
    mask = expect_high ? read_expect_mask[15:8] : read_expect_mask[7:0];
    if ((ring_out_data & mask) != (value & mask))
      fail($sformatf("%s byte %02h (%s) at ring cycle %0d, expected %04h mask %04h",
                     read_address == REG_STATUS ? "STATUS" : "APPLIED_EPS", ring_out_data, expect_high ? "high" : "low",
                     ring_cycle, read_expect_value, read_expect_mask));
    if (expect_high) begin
      status_high = ring_out_data;
    end else begin
      status_reads++;
      $display("%s read %04h, expected %04h", read_address == REG_STATUS ? "STATUS" : "APPLIED_EPS",
               {status_high, ring_out_data}, read_expect_value);
    end
  endtask

  task automatic check_ring();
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
          expect_known = 1'b1;
          expect_value = command[15:0];
          expect_mask = command[31:16];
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
    wait (loaded);
    wait (pixel_done && ring_done);
    @(negedge pix_clk);
    @(negedge pix_clk);

    if (line_index != line_count)
      fail($sformatf("%0d of %0d expected output lines never came", line_count - line_index, line_count));
    if (word_pointer != word_count) fail($sformatf("word pointer %0d, word file holds %0d", word_pointer, word_count));
    if (status_reads == 0) fail("no status register was read");
    $display("depth words %0d, compared %0d (%0d under a partial mask), %0d lines", words_out, compared_words,
             masked_words, line_count);
    $display("missing words %0d, unexpected words %0d, status reads %0d, ring packets taken %0d", missing_words,
             extra_words, status_reads, ring_packets);
    if (open_words != 0) $display("words not sent at the end of lines that may end early %0d", open_words);
    if (min_margin != (1 << 30)) $display("smallest latency margin %0d clocks", min_margin);
    if (error_count != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
