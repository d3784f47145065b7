`timescale 1ns / 1ps

package tx_reset_score;

  int clear_changes;
  int clear_faults;
  int clear_lanes;
  int flop_changes;
  int flop_faults;
  int valid_cuts;
  int valid_faults;
  int beats_checked;
  int frames_whole;
  int frames_short;
  int frames_dropped;
  int frames_held;
  int frame_faults;
  int dry_expected;
  int dry_counted;
  int dry_faults;
  int cuts_mid;
  int cuts_before;
  int cuts_between;
  int fall_phases[int];
  real fall_phase_low = 16.0;
  real fall_phase_high = 0.0;
  int lanes_done;
  int notes;
  string stages[int];

  function automatic void note(string text);
    if (notes < 30) $display("ERROR %s", text);
    else if (notes == 30) $display("ERROR (further faults not listed)");
    notes++;
  endfunction

endpackage

module tx_reset_lane #(
  parameter int INDEX = 0,
  parameter int PHASES = 50,
  parameter int ROUNDS = 4
) (
  input logic clk_core,
  input logic rst_n
);

  import tx_reset_score::*;

  localparam int WORD_CYCLES = 7;
  localparam int SETTLE_CYCLES = 30;

  logic        tx_ref_clk = 1'b0;
  logic        run = 1'b0;
  logic [63:0] word_data = 64'd0;
  logic        word_sof = 1'b0;
  logic        word_eof = 1'b0;
  logic [2:0]  word_beats = 3'd0;
  logic        word_push = 1'b0;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         dry_pulse;

  // the step of 17/PHASES ns gives each lane its own phase modulo 1 ns, since the
  // falls of run at 9 ns steps already cover the whole nanoseconds
  localparam real PHASE = INDEX * 17.0 / PHASES - ((INDEX * 17 >= 16 * PHASES) ? 16.0 : 0.0);

  initial begin
    #(PHASE);
    forever #8.0 tx_ref_clk = ~tx_ref_clk;
  end

  esc_tx_port u_port (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .run         (run),
    .word_data   (word_data),
    .word_sof    (word_sof),
    .word_eof    (word_eof),
    .word_beats  (word_beats),
    .word_odd    (1'b0),
    .word_fcs    (8'h00),
    .word_fcs_ok (1'b0),
    .word_cut    (1'b0),
    .word_push   (word_push),
    .tx_ref_clk  (tx_ref_clk),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .dry_pulse   (dry_pulse),
    .scan_en     (1'b0)
  );

  // frame contents
  // a beat holds its frame number and its index, so that no two beats of a
  // lane are alike and no beat is zero, except in every fifth frame, whose
  // third word is zero on purpose
  function automatic logic [15:0] beat_value(int id, int index);
    if (id % 5 == 0 && index / 4 == 2) return 16'h0000;
    return {8'(id), 8'(index)};
  endfunction

  int unsigned random_state = 32'h2545_f491 + 32'h9e37_79b9 * INDEX;

  function automatic int pick(int low, int high);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return low + int'((random_state >> 8) % (high - low + 1));
  endfunction

  // scoreboard
  typedef struct {
    int id;
    int beats;
    bit cut;
  } frame_t;

  frame_t expected[$];
  int     next_id = 1;
  int     taken_id = 0;
  int     closed_id = 0;
  int     line_id = 0;
  int     line_index = 0;
  bit     line_open = 1'b0;
  int     short_frames = 0;
  int     dry_pulses = 0;
  bit     started = 1'b0;
  bit     clear_fault_seen = 1'b0;

  function automatic string where();
    return $sformatf("phase %0d (%0.2f ns) at %0.3f ns:", INDEX, PHASE, $realtime);
  endfunction

  // pushes
  task automatic push_frame(input int id, input int words, input int last_beats);
    logic [63:0] word;
    for (int w = 0; w < words; w++) begin
      for (int b = 0; b < 4; b++) word[16*b +: 16] = beat_value(id, 4 * w + b);
      @(posedge clk_core);
      word_data <= word;
      word_sof <= (w == 0);
      word_eof <= (w == words - 1);
      word_beats <= (w == words - 1) ? 3'(last_beats) : 3'd0;
      word_push <= 1'b1;

      @(posedge clk_core);
      if (w == 0) begin
        if (run === 1'b1) expected.push_back('{id, 4 * (words - 1) + last_beats, 1'b0});
        else frames_held++;
        taken_id = id;
      end
      word_data <= 64'd0;
      word_sof <= 1'b0;
      word_eof <= 1'b0;
      word_beats <= 3'd0;
      word_push <= 1'b0;
      repeat (WORD_CYCLES - 2) @(posedge clk_core);
    end
  endtask

  task automatic push_new(output int id);
    id = next_id++;
    push_frame(id, pick(4, 40), pick(1, 4));
  endtask

  // read-side clear timing
  // the clear and the flops it clears may change only in the time step of a
  // rising tx_ref_clk edge, or while the send flops are themselves in reset
  realtime last_rise = -1.0;

  always @(posedge tx_ref_clk) last_rise = $realtime;

  always @(u_port.u_buffer.read_rst_n) begin
    clear_changes++;
    if (u_port.send_rst_n === 1'b1 && $realtime != last_rise) begin
      clear_faults++;
      if (!clear_fault_seen) clear_lanes++;
      clear_fault_seen = 1'b1;
      note($sformatf("%s read-side clear went to %b, last tx_ref_clk rise at %0.3f ns",
                     where(), u_port.u_buffer.read_rst_n, last_rise));
    end
  end

  always @(u_port.u_buffer.read_valid, u_port.u_buffer.read_data, u_port.start_armed,
           u_port.start_count, u_port.start_seen_last) begin
    flop_changes++;
    if (u_port.send_rst_n === 1'b1 && $realtime != last_rise) begin
      flop_faults++;
      note($sformatf("%s read side changed off an edge (read_valid %b, start_armed %b, read_data %h)",
                     where(), u_port.u_buffer.read_valid, u_port.start_armed, u_port.u_buffer.read_data));
    end
  end

  // run edges
  realtime fall_time = 0.0;
  int      edges_since_fall = 0;

  always @(posedge tx_ref_clk) begin
    if (run === 1'b0 && $realtime > fall_time) edges_since_fall++;
  end

  always @(negedge run) begin
    if (started) begin
      real offset;
      int  waiting;
      fall_time = $realtime;
      edges_since_fall = 0;
      valid_cuts++;

      offset = $realtime - last_rise;
      fall_phases[int'(offset * 100.0)]++;
      if (offset < fall_phase_low) fall_phase_low = offset;
      if (offset > fall_phase_high) fall_phase_high = offset;

      waiting = expected.size() - ((line_open && line_id != 0) ? 1 : 0);
      if (line_open && line_id != 0 && line_index < expected[0].beats) cuts_mid++;
      else if (waiting > 0) cuts_before++;
      else cuts_between++;
      foreach (expected[k]) expected[k].cut = 1'b1;
    end
  end

  task automatic check_dry();
    if (dry_pulses != short_frames) begin
      dry_faults++;
      note($sformatf("%s %0d dry counts for %0d frames cut on the line", where(), dry_pulses, short_frames));
    end
  endtask

  always @(posedge run) begin
    if (started) begin
      while (expected.size() > 0) begin
        if (expected[0].cut) begin
          frames_dropped++;
        end else begin
          frame_faults++;
          note($sformatf("%s frame %0d was never sent", where(), expected[0].id));
        end
        void'(expected.pop_front());
      end
      check_dry();
    end
    started = 1'b1;
  end

  // dry count
  always @(posedge clk_core) begin
    if (dry_pulse === 1'b1) begin
      dry_pulses++;
    end else if (dry_pulse !== 1'b0) begin
      dry_faults++;
      note($sformatf("%s dry_pulse is %b", where(), dry_pulse));
    end
  end

  // line
  function automatic int open_frame(logic [15:0] data);
    int found = -1;
    foreach (expected[k]) begin
      if (found < 0 && data === beat_value(expected[k].id, 0)) found = k;
    end
    if (found < 0) begin
      frame_faults++;
      note($sformatf("%s beat %h begins no frame that was pushed and waits", where(), data));
      return 0;
    end
    repeat (found) begin
      if (expected[0].cut) begin
        frames_dropped++;
      end else begin
        frame_faults++;
        note($sformatf("%s frame %0d skipped, frame %0d sent", where(), expected[0].id, expected[found].id));
      end
      void'(expected.pop_front());
    end
    return expected[0].id;
  endfunction

  function automatic void close_frame();
    if (line_index == expected[0].beats) begin
      frames_whole++;
    end else if (line_index < expected[0].beats && expected[0].cut) begin
      frames_short++;
      short_frames++;
    end else if (line_index < expected[0].beats) begin
      frame_faults++;
      note($sformatf("%s frame %0d ended after %0d of %0d beats with run high", where(), line_id,
                     line_index, expected[0].beats));
    end
    closed_id = line_id;
    void'(expected.pop_front());
  endfunction

  always @(negedge tx_ref_clk) begin
    if (tx_valid !== 1'b0 && tx_valid !== 1'b1) begin
      valid_faults++;
      note($sformatf("%s tx_valid is %b", where(), tx_valid));
    end else if (run === 1'b0 && edges_since_fall >= 4 && tx_valid === 1'b1) begin
      valid_faults++;
      note($sformatf("%s tx_valid high %0d tx_ref_clk rises after run fell at %0.3f ns", where(),
                     edges_since_fall, fall_time));
    end

    if (tx_valid === 1'b1) begin
      if (!line_open) begin
        line_open = 1'b1;
        line_index = 0;
        line_id = open_frame(tx_data);
      end
      if (line_id != 0) begin
        if (line_index >= expected[0].beats) begin
          frame_faults++;
          note($sformatf("%s beat %0d of frame %0d, which has %0d", where(), line_index, line_id,
                         expected[0].beats));
        end else if (tx_data !== beat_value(line_id, line_index)) begin
          frame_faults++;
          note($sformatf("%s frame %0d beat %0d is %h, pushed %h", where(), line_id, line_index,
                         tx_data, beat_value(line_id, line_index)));
        end else begin
          beats_checked++;
        end
      end
      line_index++;
    end else if (line_open) begin
      line_open = 1'b0;
      if (line_id != 0) close_frame();
      line_id = 0;
    end
  end

  // rounds
  initial begin
    int first;
    int second;
    int second_words;
    int second_last;
    int extra;
    int kind;
    int target;

    stages[INDEX] = "reset";
    wait (rst_n === 1'b1);
    repeat (3) @(posedge clk_core);
    run <= 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      repeat (SETTLE_CYCLES) @(posedge clk_core);
      stages[INDEX] = $sformatf("round %0d, frame after release", round);
      push_new(first);
      wait (closed_id >= first);

      // 0 cuts before the start, 1 in mid-frame, 2 between frames
      kind = (INDEX + round) % 3;
      second = next_id++;
      second_words = pick(4, 40);
      second_last = pick(1, 4);
      target = pick(1, 4 * (second_words - 1) + second_last - 1);
      stages[INDEX] = $sformatf("round %0d, cut of kind %0d", round, kind);
      fork
        begin
          push_frame(second, second_words, second_last);
          if (kind == 2) wait (run === 1'b0);
          else repeat (20) @(posedge clk_core);
          push_new(extra);
        end
        begin
          case (kind)
            0: begin
              wait (taken_id == second);
              repeat (pick(0, 12)) @(posedge clk_core);
            end
            1: begin
              wait (line_id == second && line_index >= target);
              repeat (pick(1, 2)) @(posedge clk_core);
            end
            default: begin
              wait (closed_id >= second);
              repeat (pick(0, 8)) @(posedge clk_core);
            end
          endcase
          run <= 1'b0;
        end
      join

      stages[INDEX] = $sformatf("round %0d, held frame", round);
      push_new(extra);
      repeat (20) @(posedge clk_core);
      run <= 1'b1;
    end

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    stages[INDEX] = "last frame";
    push_new(first);
    wait (closed_id >= first);
    repeat (40) @(posedge clk_core);

    if (expected.size() != 0 || line_open) begin
      frame_faults++;
      note($sformatf("%s %0d frames left at the end", where(), expected.size()));
    end
    check_dry();
    dry_expected += short_frames;
    dry_counted += dry_pulses;
    stages[INDEX] = "done";
    lanes_done++;
  end

endmodule

module tx_reset_tb;

  import tx_reset_score::*;

  localparam int PHASES = 50;
  localparam int ROUNDS = 4;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #4.5 clk_core = ~clk_core;

  initial begin
    repeat (12) @(posedge clk_core);
    rst_n <= 1'b1;
  end

  for (genvar i = 0; i < PHASES; i++) begin : g_phase
    tx_reset_lane #(
      .INDEX  (i),
      .PHASES (PHASES),
      .ROUNDS (ROUNDS)
    ) u_lane (
      .clk_core (clk_core),
      .rst_n    (rst_n)
    );
  end

  bit failed = 1'b0;

  function automatic void verdict(string group, bit pass, string detail);
    $display("%s: %s, %s", group, pass ? "PASS" : "FAIL", detail);
    if (!pass) failed = 1'b1;
  endfunction

  initial begin
    fork
      wait (lanes_done == PHASES);
      #400us;
    join_any
    $display("ended at %0.3f us", $realtime / 1000.0);

    verdict("read-side clear", clear_changes > 0 && clear_faults == 0,
            $sformatf("%0d changes, %0d off a tx_ref_clk rise, in %0d of %0d phases",
                      clear_changes, clear_faults, clear_lanes, PHASES));
    verdict("cleared flops", flop_changes > 0 && flop_faults == 0,
            $sformatf("%0d changes of read_valid, read_data and the start logic, %0d off a tx_ref_clk rise",
                      flop_changes, flop_faults));
    verdict("valid after run falls", valid_cuts == PHASES * ROUNDS && valid_faults == 0,
            $sformatf("%0d falls of run, %0d samples with tx_valid high or unknown from the fourth rise on",
                      valid_cuts, valid_faults));
    verdict("frames", frames_whole > 0 && frames_short > 0 && frame_faults == 0,
            $sformatf("%0d whole, %0d cut short, %0d cleared unsent, %0d pushed with run low, %0d beats, %0d faults",
                      frames_whole, frames_short, frames_dropped, frames_held, beats_checked, frame_faults));
    verdict("dry count", dry_faults == 0 && dry_counted == dry_expected && dry_expected == frames_short,
            $sformatf("%0d pulses for %0d frames cut on the line, %0d faults", dry_counted, dry_expected, dry_faults));
    verdict("cut coverage", cuts_mid >= 10 && cuts_before >= 10 && cuts_between >= 10 && fall_phases.num() >= 50,
            $sformatf("%0d in mid-frame, %0d before the start, %0d between frames, at %0d phases from %0.2f to %0.2f ns after a rise",
                      cuts_mid, cuts_before, cuts_between, fall_phases.num(), fall_phase_low, fall_phase_high));
    verdict("end reached", lanes_done == PHASES, $sformatf("%0d of %0d phases finished", lanes_done, PHASES));
    foreach (stages[i]) begin
      if (stages[i] != "done") $display("ERROR phase %0d stopped in %s", i, stages[i]);
    end

    if (failed) begin
      $display("TX RESET FAIL");
      $fatal(1, "transmit reset checks failed");
    end
    $display("TX RESET PASS");
    $finish;
  end

endmodule
