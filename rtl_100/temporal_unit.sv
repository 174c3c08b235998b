module temporal_unit
  import paua_tdn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  config_t     active_config,
  input  logic        config_token,
  input  logic        slot_valid,
  input  slot_t       slot,
  input  logic        history_request_valid,
  input  logic [14:0] history_request_address,
  input  logic        history_request_flagged,
  output logic        result_valid,
  output logic        result_frame_start,
  output logic        result_subframe_start,
  output logic        result_line_start,
  output logic        result_flagged,
  output logic [31:0] result_history,
  output logic [1:0]  result_turns,
  output logic [11:0] result_residual,
  output logic [7:0]  result_amplitude,
  output logic        result_motion,
  output logic        result_flying,
  output logic        result_saturated,
  output logic [1:0]  hist_valid
);

  logic        read_allowed;
  logic        read_request;
  logic        repeat_read;
  logic        access_flagged;
  logic        bank_access_valid;
  logic        access_valid;
  logic        access_write;
  logic [14:0] access_address;
  logic [63:0] access_data;
  logic        access_clk;
  logic        pending_valid;
  logic [14:0] pending_address;
  logic [63:0] pending_data;
  logic        pending_clk;
  logic        lone_even;
  logic        write_request;
  logic [63:0] write_word;
  logic [3:0]  read_delay;
  logic [HISTORY_BANKS-1:0] bank_enable;
  logic [63:0] bank_data [HISTORY_BANKS];
  logic [63:0] bank_word;
  logic [63:0] read_word;
  logic        read_clk;
  logic [31:0] odd_history;
  logic        odd_clk;

  logic [31:0] slot_history;
  logic [1:0]  slot_age0;
  logic [1:0]  slot_age1;
  logic [3:0]  slot_confidence;
  logic [11:0] slot_scaled_amplitude;
  logic [3:0]  slot_measured_confidence;

  logic        stage1_clk;
  logic        stage1_valid;
  logic        stage1_frame_start;
  logic        stage1_subframe_start;
  logic        stage1_line_start;
  logic        stage1_flagged;
  logic        stage1_frequency;
  logic        stage1_odd;
  logic [14:0] stage1_word_address;
  logic [11:0] stage1_phase;
  logic [11:0] stage1_own_phase;
  logic [11:0] stage1_other_phase;
  logic [1:0]  stage1_own_age;
  logic [1:0]  stage1_other_age;
  logic [3:0]  stage1_confidence;
  logic [3:0]  stage1_measured_confidence;
  logic [11:0] stage1_jump;
  logic [7:0]  stage1_amplitude;
  logic        stage1_motion;
  logic        stage1_flying;
  logic        stage1_saturated;

  logic signed [13:0] jump_wide;
  logic signed [13:0] jump_limit_wide;
  logic        jump_large;
  logic [1:0]  blend_limit;
  logic [1:0]  blend_weight;
  logic [1:0]  weight;
  logic signed [11:0] phase_step;
  logic signed [4:0]  confidence_difference;
  logic signed [4:0]  confidence_step;
  logic [11:0] next_own_phase;
  logic [1:0]  next_own_age;
  logic [1:0]  next_other_age;
  logic [3:0]  next_confidence;

  logic        stage2_clk;
  logic        stage2_valid;
  logic        stage2_frame_start;
  logic        stage2_subframe_start;
  logic        stage2_line_start;
  logic        stage2_flagged;
  logic        stage2_frequency;
  logic        stage2_odd;
  logic [14:0] stage2_word_address;
  logic [11:0] stage2_phase;
  logic [11:0] stage2_own_phase;
  logic [11:0] stage2_other_phase;
  logic [1:0]  stage2_own_age;
  logic [1:0]  stage2_other_age;
  logic [3:0]  stage2_confidence;
  logic [3:0]  stage2_measured_confidence;
  logic        stage2_check;
  logic [7:0]  stage2_amplitude;
  logic        stage2_motion;
  logic        stage2_flying;
  logic        stage2_saturated;

  logic [11:0] check_phase0;
  logic [11:0] check_phase1;
  logic [13:0] unwrap_sum;
  logic signed [13:0] residual_wide;
  logic signed [13:0] residual_limit_wide;
  logic        restart_both;
  logic [11:0] final_own_phase;
  logic [1:0]  final_own_age;
  logic [1:0]  final_other_age;
  logic [3:0]  final_confidence;
  logic [31:0] next_history;

  logic        result_clk;

  logic [1:0]  frame_token;
  logic [2:0]  conf_shift;
  logic [1:0]  blend_shift;
  logic [11:0] jump_limit;
  logic [11:0] residual_limit;

  // configuration of each stage, switched as the frame mark passes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_token <= '0;
      conf_shift <= '0;
      blend_shift <= '0;
      jump_limit <= '0;
      residual_limit <= '0;
    end else begin
      frame_token <= {frame_token[0], config_token};
      if (config_token) begin
        conf_shift <= active_config.conf_shift;
      end
      if (frame_token[0]) begin
        blend_shift <= active_config.blend_shift;
        jump_limit <= active_config.jump_limit;
      end
      if (frame_token[1]) begin
        residual_limit <= active_config.residual_limit;
      end
    end
  end

  // history valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= 2'b00;
    end else if (slot_valid && slot.flagged) begin
      hist_valid[slot.frequency] <= 1'b0;
    end else if (slot_valid && slot.subframe_end && slot.subframe_complete) begin
      hist_valid[slot.frequency] <= 1'b1;
    end
  end

  // history access
  // a read goes out on the clock after its request and is never moved. a write
  // that meets a read waits in the pending register and goes out on the next
  // clock without a read. writes come at least two clocks apart, except around
  // an even slot that ends a short line alone. reads of unflagged words do too,
  // but timer lines and lines of one clock can request reads of flagged words
  // on every clock, so a flagged word's read is not issued while a write is
  // waiting. no more than one write is then ever waiting (asserted below).
  // such an even slot writes its word with the odd half as read. it writes
  // nothing when the next line follows on the very next clock, because its
  // read word and odd half have been replaced by then.
  assign lone_even = stage2_valid && !stage2_odd && !stage2_flagged && !stage1_valid;
  assign write_request = (stage2_valid && stage2_odd && !stage2_flagged) || lone_even;
  assign write_word = stage2_odd ? {next_history, result_history} : {odd_history, next_history};

  // a bank delivers its read word two clocks after the read, so it is never
  // read on two consecutive clocks. of two such reads the flagged word loses
  // its own: the earlier read is taken back from the access register before it
  // reaches the bank, or else the later one is not issued
  assign read_allowed = history_request_valid && !(history_request_flagged && pending_valid);
  assign repeat_read = read_allowed && access_valid && !access_write
                       && (access_address[14:11] == history_request_address[14:11]);
  assign read_request = read_allowed && !(repeat_read && !access_flagged);
  assign bank_access_valid = access_valid && !(repeat_read && access_flagged);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      pending_valid <= 1'b0;
      read_delay <= '0;
    end else begin
      access_valid <= read_request || pending_valid || write_request;
      access_write <= !read_request;
      pending_valid <= read_request ? (pending_valid || write_request) : (pending_valid && write_request);
      read_delay <= {read_delay[2:0], access_valid && !access_write};
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read_request || pending_valid || write_request),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= '0;
      access_flagged <= 1'b0;
      access_data <= '0;
    end else begin
      if (read_request) begin
        access_address <= history_request_address;
        access_flagged <= history_request_flagged;
      end else if (pending_valid) begin
        access_address <= pending_address;
      end else begin
        access_address <= stage2_word_address;
      end
      access_data <= pending_valid ? pending_data : write_word;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (write_request && (read_request != pending_valid)),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_address <= '0;
      pending_data <= '0;
    end else begin
      pending_address <= stage2_word_address;
      pending_data <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(read_request && pending_valid && write_request))
      else $error("two history writes waiting");
    assert ((bank_enable & (bank_enable - 1'b1)) == '0)
      else $error("more than one history bank enabled");
  end

  // banks
  for (genvar bank = 0; bank < HISTORY_BANKS; bank++) begin : gen_bank
    history_bank #(
      .BANK (4'(bank))
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .access_valid   (bank_access_valid),
      .access_write   (access_write),
      .access_address (access_address),
      .access_data    (access_data),
      .memory_enable  (bank_enable[bank]),
      .read_data      (bank_data[bank])
    );
  end

  always_comb begin
    bank_word = '0;
    for (int bank = 0; bank < HISTORY_BANKS; bank++) begin
      bank_word = bank_word | bank_data[bank];
    end
  end

  // read word, loaded as its even slot arrives
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_delay[3]),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= bank_word;
    end
  end

  // odd half for the odd slot
  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (slot_valid && !slot.odd),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_history <= '0;
    end else begin
      odd_history <= read_word[63:32];
    end
  end

  // pairs
  always_ff @(posedge clk) begin
    if (slot_valid && slot.odd && !slot.flagged) begin
      assert (stage1_valid && !stage1_odd && slot.word_address == stage1_word_address && !stage1_flagged)
        else $error("odd slot writes without its even slot");
    end
  end

  // even slots on consecutive clocks in one bank, one of which has lost its read
  always_ff @(posedge clk) begin
    if (rst_n && !test_enable && slot_valid && !slot.odd && stage1_valid && !stage1_odd
        && slot.word_address[14:11] == stage1_word_address[14:11]) begin
      assert (slot.flagged || stage1_flagged)
        else $error("history read not issued for an unflagged word");
    end
  end

  // history read and phase jump
  // conf is masked too while both flags are clear, because a flying pixel
  // passes it unchanged to the output word
  assign slot_history = slot.odd ? odd_history : read_word[31:0];
  assign slot_age0 = slot_history[25:24] & {2{hist_valid[0]}};
  assign slot_age1 = slot_history[27:26] & {2{hist_valid[1]}};
  assign slot_confidence = slot_history[31:28] & {4{|hist_valid}};
  assign slot_scaled_amplitude = slot.amplitude >> conf_shift;
  assign slot_measured_confidence = (|slot_scaled_amplitude[11:4]) ? 4'd15 : slot_scaled_amplitude[3:0];

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage1_valid <= slot_valid;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_frame_start <= 1'b0;
      stage1_subframe_start <= 1'b0;
      stage1_line_start <= 1'b0;
      stage1_flagged <= 1'b0;
      stage1_frequency <= 1'b0;
      stage1_odd <= 1'b0;
      stage1_word_address <= '0;
      stage1_phase <= '0;
      stage1_own_phase <= '0;
      stage1_other_phase <= '0;
      stage1_own_age <= '0;
      stage1_other_age <= '0;
      stage1_confidence <= '0;
      stage1_measured_confidence <= '0;
      stage1_jump <= '0;
      stage1_amplitude <= '0;
      stage1_motion <= 1'b0;
      stage1_flying <= 1'b0;
      stage1_saturated <= 1'b0;
    end else begin
      stage1_frame_start <= slot.frame_start;
      stage1_subframe_start <= slot.subframe_start;
      stage1_line_start <= slot.line_start;
      stage1_flagged <= slot.flagged;
      stage1_frequency <= slot.frequency;
      stage1_odd <= slot.odd;
      stage1_word_address <= slot.word_address;
      stage1_phase <= slot.phase;
      stage1_own_phase <= slot.frequency ? slot_history[23:12] : slot_history[11:0];
      stage1_other_phase <= slot.frequency ? slot_history[11:0] : slot_history[23:12];
      stage1_own_age <= slot.frequency ? slot_age1 : slot_age0;
      stage1_other_age <= slot.frequency ? slot_age0 : slot_age1;
      stage1_confidence <= slot_confidence;
      stage1_measured_confidence <= slot_measured_confidence;
      stage1_jump <= slot.phase - (slot.frequency ? slot_history[23:12] : slot_history[11:0]);
      stage1_amplitude <= slot.amplitude[11:4];
      stage1_motion <= slot.motion;
      stage1_flying <= slot.flying;
      stage1_saturated <= slot.saturated;
    end
  end

  // restart, jump check and blend
  assign jump_wide = {{2{stage1_jump[11]}}, stage1_jump};
  assign jump_limit_wide = {2'b00, jump_limit};
  assign jump_large = (jump_wide > jump_limit_wide) || (jump_wide < -jump_limit_wide);

  assign blend_limit = (blend_shift == 2'd0) ? 2'd1 : blend_shift;
  assign blend_weight = (stage1_own_age < blend_limit) ? stage1_own_age : blend_limit;
  assign weight = (stage1_measured_confidence > stage1_confidence) ? blend_weight - 2'd1 : blend_weight;
  assign phase_step = $signed(stage1_jump) >>> weight;
  assign confidence_difference = $signed({1'b0, stage1_measured_confidence}) - $signed({1'b0, stage1_confidence});
  assign confidence_step = confidence_difference >>> weight;

  always_comb begin
    next_own_phase = stage1_phase;
    next_own_age = 2'd1;
    next_other_age = stage1_other_age;
    next_confidence = stage1_measured_confidence;
    if (stage1_flying) begin
      next_own_phase = stage1_own_phase;
      next_own_age = stage1_own_age;
      next_confidence = stage1_confidence;
    end else if (stage1_own_age == 2'd0 || stage1_motion) begin
      next_own_age = 2'd1;
    end else if (jump_large) begin
      next_other_age = 2'd0;
    end else begin
      next_own_phase = stage1_own_phase + phase_step;
      next_own_age = (stage1_own_age == 2'd3) ? 2'd3 : stage1_own_age + 2'd1;
      next_confidence = stage1_confidence + confidence_step[3:0];
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_frame_start <= 1'b0;
      stage2_subframe_start <= 1'b0;
      stage2_line_start <= 1'b0;
      stage2_flagged <= 1'b0;
      stage2_frequency <= 1'b0;
      stage2_odd <= 1'b0;
      stage2_word_address <= '0;
      stage2_phase <= '0;
      stage2_own_phase <= '0;
      stage2_other_phase <= '0;
      stage2_own_age <= '0;
      stage2_other_age <= '0;
      stage2_confidence <= '0;
      stage2_measured_confidence <= '0;
      stage2_check <= 1'b0;
      stage2_amplitude <= '0;
      stage2_motion <= 1'b0;
      stage2_flying <= 1'b0;
      stage2_saturated <= 1'b0;
    end else begin
      stage2_frame_start <= stage1_frame_start;
      stage2_subframe_start <= stage1_subframe_start;
      stage2_line_start <= stage1_line_start;
      stage2_flagged <= stage1_flagged;
      stage2_frequency <= stage1_frequency;
      stage2_odd <= stage1_odd;
      stage2_word_address <= stage1_word_address;
      stage2_phase <= stage1_phase;
      stage2_own_phase <= next_own_phase;
      stage2_other_phase <= stage1_other_phase;
      stage2_own_age <= next_own_age;
      stage2_other_age <= next_other_age;
      stage2_confidence <= next_confidence;
      stage2_measured_confidence <= stage1_measured_confidence;
      stage2_check <= !stage1_flying && next_other_age != 2'd0;
      stage2_amplitude <= stage1_amplitude;
      stage2_motion <= stage1_motion;
      stage2_flying <= stage1_flying;
      stage2_saturated <= stage1_saturated;
    end
  end

  // residual check
  // turns and residual are taken from the phases before the check. they differ
  // from the final phases only when both frequencies restart, and that word is
  // invalid.
  assign check_phase0 = stage2_frequency ? stage2_other_phase : stage2_own_phase;
  assign check_phase1 = stage2_frequency ? stage2_own_phase : stage2_other_phase;
  assign unwrap_sum = {1'b0, check_phase0, 1'b0} + {2'b00, check_phase0} - {check_phase1, 2'b00} + 14'd2048;
  assign residual_wide = {{2{~unwrap_sum[11]}}, ~unwrap_sum[11], unwrap_sum[10:0]};
  assign residual_limit_wide = {2'b00, residual_limit};
  assign restart_both = stage2_check && ((residual_wide > residual_limit_wide) || (residual_wide < -residual_limit_wide));

  assign final_own_phase = restart_both ? stage2_phase : stage2_own_phase;
  assign final_own_age = restart_both ? 2'd1 : stage2_own_age;
  assign final_other_age = restart_both ? 2'd0 : stage2_other_age;
  assign final_confidence = restart_both ? stage2_measured_confidence : stage2_confidence;

  always_comb begin
    if (stage2_frequency) begin
      next_history = {final_confidence, final_own_age, final_other_age, final_own_phase, stage2_other_phase};
    end else begin
      next_history = {final_confidence, final_other_age, final_own_age, stage2_other_phase, final_own_phase};
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_frame_start <= 1'b0;
      result_subframe_start <= 1'b0;
      result_line_start <= 1'b0;
      result_flagged <= 1'b0;
      result_history <= '0;
      result_turns <= '0;
      result_residual <= '0;
      result_amplitude <= '0;
      result_motion <= 1'b0;
      result_flying <= 1'b0;
      result_saturated <= 1'b0;
    end else begin
      result_frame_start <= stage2_frame_start;
      result_subframe_start <= stage2_subframe_start;
      result_line_start <= stage2_line_start;
      result_flagged <= stage2_flagged;
      result_history <= next_history;
      result_turns <= unwrap_sum[13:12];
      result_residual <= residual_wide[11:0];
      result_amplitude <= stage2_amplitude;
      result_motion <= stage2_motion;
      result_flying <= stage2_flying;
      result_saturated <= stage2_saturated;
    end
  end

endmodule
