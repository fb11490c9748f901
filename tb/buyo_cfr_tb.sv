// Self-checking top-level testbench of buyo_cfr, driven by the reference model's cases
module buyo_cfr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Timing constants of the specification
  localparam int DETECT_DEPTH = 12;
  localparam int HALF_PULSE = 63;
  localparam int ITERATION_DELAY = 79;
  localparam int K_OUT = 1;
  localparam int SWAP_CYCLES = 200;
  localparam int LOOP_LIMIT = 640;
  localparam int CLOCK_MHZ = 1410;
  localparam logic [15:0] ID_ADDRESS = 16'h0002;
  localparam logic [7:0] READ_RESPONSE = 8'h82;

  // Iterations of the design as built
  localparam int ITERATIONS = cfr_pkg::ITERATIONS;

  // Bench sizes
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_WORDS = 1 << 14;
  localparam int MAX_UPDATES = 1 << 10;
  localparam int MAX_REPORTS = 5;
  localparam int WATCHDOG_EDGES = 4000;
  localparam logic [63:0] EMPTY = '1;

  // Reset is held for these edges before edge 0, so that edge 0 starts from a
  // settled reset whatever the simulator does with an event at time zero.
  localparam int RESET_LEAD_EDGES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] in_i = 'x;
  logic [15:0] in_q = 'x;
  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic pkt_in_valid = 1'b0;
  logic pkt_in_ready;
  logic [63:0] pkt_in_data = 'x;
  logic pkt_in_last = 1'bx;
  logic pkt_out_valid;
  logic pkt_out_ready = 1'b0;
  logic [63:0] pkt_out_data;
  logic pkt_out_last;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  buyo_cfr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_last   (pkt_in_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files
  string test_name;
  string case_dir;
  logic [63:0] params [0:15];
  logic [63:0] samples [0:MAX_SAMPLES-1];
  logic [63:0] packets [0:3*MAX_WORDS-1];
  logic [63:0] expect_out [0:MAX_SAMPLES-1];
  logic [63:0] expect_pkt [0:2*MAX_WORDS-1];
  logic [63:0] updates [0:MAX_UPDATES-1];

  int sample_count;
  int word_count;
  int out_count;
  int pkt_count;
  logic [63:0] ready_mask;
  int last_edge;
  int reset_fall;
  int reset_rise;
  bit check_accept;
  int pattern_cycles;
  int pattern_samples;
  int update_count;
  int expected_iterations;

  // Index of the first sample after the mid-run reset, and the number of
  // outputs expected before it
  int second_sample_base;
  int first_outputs;

  // Run state
  int edge_number;
  int failures;
  bit case_failed;
  int next_sample;
  int next_word;
  bit word_offered;
  bit first_word_after_reset;
  int outputs_seen;
  int words_seen;
  int second_output_base;
  int frame;
  logic [31:0] held_output;
  bit output_held;
  bit latency_set;
  int latency_depth;
  int latency_offset;
  int iterations;
  bit iterations_seen;
  bit transfer_before;
  bit offer_before;
  logic [64:0] offer_word;
  bit packet_start;
  int accept_edge [MAX_WORDS];
  int out_edge [MAX_SAMPLES];

  // Loop check while running
  int loop_limit;
  int closing_word [MAX_UPDATES];
  int loop_closed [MAX_UPDATES];
  bit loop_settled [MAX_UPDATES];
  int loop_oldest;
  int loop_checked;
  int loop_cut;
  int loop_worst;
  bit loop_missed;

  function automatic int sample_edge(int index);
    return int'(samples[index][63:32]);
  endfunction

  function automatic int word_earliest(int index);
    return int'(packets[3*index][63:32]);
  endfunction

  function automatic int word_expected(int index);
    return int'(packets[3*index][31:0]);
  endfunction

  function automatic void mismatch(string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("MISMATCH at edge %0d: %s", edge_number, text);
  endfunction

  function automatic void case_error(string text);
    failures++;
    case_failed = 1'b1;
    if (failures <= MAX_REPORTS)
      $display("CASE ERROR in %s: %s", case_dir, text);
  endfunction

  function automatic bit present(string name);
    int fd;
    fd = $fopen({case_dir, name}, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // A file must hold exactly the entries that params.hex announces. Unread
  // entries keep the EMPTY fill, which no edge or last-flag token can equal.
  function automatic bit filled(logic [63:0] last_token, logic [63:0] next_token);
    return last_token != EMPTY && next_token == EMPTY;
  endfunction

  // Windows in which the reset holds the ports
  function automatic bit in_mid_reset(int e);
    return reset_fall > 0 && e > reset_fall && e <= reset_rise + 5;
  endfunction

  function automatic bit ready_held_low(int e);
    return e <= 5 || (reset_fall > 0 && e >= reset_fall + 3 && e <= reset_rise + 5);
  endfunction

  function automatic bit valid_held_low(int e);
    return e <= 5 || (reset_fall > 0 && e >= reset_fall + 4 && e <= reset_rise + 5);
  endfunction

  // Case loading
  task automatic load_case();
    int index;
    string case_root;

    if (!$value$plusargs("test=%s", test_name)) begin
      case_error("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("cases=%s", case_root) || case_root.len() == 0)
      case_root = "tests/cases/";
    if (case_root[case_root.len()-1] != "/")
      case_root = {case_root, "/"};
    case_dir = {case_root, test_name, "/"};
    foreach (params[i]) params[i] = EMPTY;
    foreach (samples[i]) samples[i] = EMPTY;
    foreach (packets[i]) packets[i] = EMPTY;
    foreach (expect_out[i]) expect_out[i] = EMPTY;
    foreach (expect_pkt[i]) expect_pkt[i] = EMPTY;
    foreach (updates[i]) updates[i] = EMPTY;

    if (!present("params.hex")) begin
      case_error("cannot read params.hex");
      return;
    end
    $readmemh({case_dir, "params.hex"}, params);
    if (params[12] == EMPTY || $isunknown(params[12])) begin
      case_error("params.hex holds fewer than 13 tokens");
      return;
    end
    sample_count = int'(params[0]);
    word_count = int'(params[1]);
    out_count = int'(params[2]);
    pkt_count = int'(params[3]);
    ready_mask = params[4];
    last_edge = int'(params[5]);
    reset_fall = int'(params[6]);
    reset_rise = int'(params[7]);
    check_accept = params[8][0];
    pattern_cycles = int'(params[9]);
    pattern_samples = int'(params[10]);
    update_count = int'(params[11]);
    expected_iterations = int'(params[12]);

    // Cases of another size
    if (expected_iterations != ITERATIONS) begin
      case_error($sformatf("ITERATIONS is %0d in the case and %0d in the design",
                           expected_iterations, ITERATIONS));
      return;
    end

    if (sample_count >= MAX_SAMPLES || out_count >= MAX_SAMPLES || word_count >= MAX_WORDS
        || pkt_count >= MAX_WORDS || update_count >= MAX_UPDATES) begin
      case_error("a count in params.hex exceeds the bench's memories");
      return;
    end

    // Files with nothing to hold may be absent
    if (sample_count > 0) begin
      if (!present("samples.hex")) begin
        case_error("cannot read samples.hex");
        return;
      end
      $readmemh({case_dir, "samples.hex"}, samples);
      if (!filled(samples[sample_count-1], samples[sample_count]))
        case_error("samples.hex does not hold params[0] samples");
    end
    if (word_count > 0) begin
      if (!present("packets.hex")) begin
        case_error("cannot read packets.hex");
        return;
      end
      $readmemh({case_dir, "packets.hex"}, packets);
      if (!filled(packets[3*word_count-3], packets[3*word_count]))
        case_error("packets.hex does not hold params[1] words");
    end
    if (out_count > 0) begin
      if (!present("expect_out.hex")) begin
        case_error("cannot read expect_out.hex");
        return;
      end
      $readmemh({case_dir, "expect_out.hex"}, expect_out);
      if (!filled(expect_out[out_count-1], expect_out[out_count]))
        case_error("expect_out.hex does not hold params[2] samples");
    end
    if (pkt_count > 0) begin
      if (!present("expect_pkt.hex")) begin
        case_error("cannot read expect_pkt.hex");
        return;
      end
      $readmemh({case_dir, "expect_pkt.hex"}, expect_pkt);
      if (!filled(expect_pkt[2*pkt_count-2], expect_pkt[2*pkt_count]))
        case_error("expect_pkt.hex does not hold params[3] words");
    end
    if (update_count > 0) begin
      if (!present("updates.hex")) begin
        case_error("cannot read updates.hex");
        return;
      end
      $readmemh({case_dir, "updates.hex"}, updates);
      if (!filled(updates[update_count-1], updates[update_count]))
        case_error("updates.hex does not hold params[11] entries");
    end
    if (case_failed)
      return;

    // Reset plan
    if (reset_fall != 0 || reset_rise != 0) begin
      if (reset_fall <= 0 || reset_rise <= reset_fall)
        case_error($sformatf("mid-run reset from edge %0d to %0d is not a reset", reset_fall, reset_rise));
    end
    if (test_name == "reset_mid" && reset_fall == 0)
      case_error("the reset_mid run has no mid-run reset");

    // Samples: order, spacing and reset windows
    second_sample_base = sample_count;
    for (int m = 0; m < sample_count; m++) begin
      if (sample_edge(m) < 5)
        case_error($sformatf("sample %0d at edge %0d comes before the first possible edge 5", m, sample_edge(m)));
      if (m > 0 && sample_edge(m) < sample_edge(m-1) + 2)
        case_error($sformatf("samples %0d and %0d at edges %0d and %0d break the two-cycle spacing",
                        m - 1, m, sample_edge(m-1), sample_edge(m)));
      if (reset_fall > 0 && sample_edge(m) > reset_fall + 2 && sample_edge(m) < reset_rise + 5)
        case_error($sformatf("sample %0d at edge %0d falls inside the reset", m, sample_edge(m)));
      if (reset_fall > 0 && second_sample_base == sample_count && sample_edge(m) >= reset_rise + 5)
        second_sample_base = m;
    end
    if (reset_fall > 0) begin
      if (second_sample_base == sample_count || sample_edge(second_sample_base) != reset_rise + 5)
        case_error($sformatf("no sample at edge %0d, the first edge after the reset", reset_rise + 5));
    end

    // Expected outputs in order
    for (int n = 1; n < out_count; n++)
      if (expect_out[n][63:32] <= expect_out[n-1][63:32])
        case_error($sformatf("expected output samples %0d and %0d are out of order", n - 1, n));
    first_outputs = 0;
    while (first_outputs < out_count && (reset_fall == 0 || int'(expect_out[first_outputs][63:32]) <= reset_rise))
      first_outputs++;

    // Packet words
    for (int j = 0; j < word_count; j++) begin
      if (word_earliest(j) < 0)
        case_error($sformatf("packet word %0d has no earliest edge", j));
      if (check_accept && word_expected(j) < word_earliest(j))
        case_error($sformatf("packet word %0d is expected at edge %0d, before its earliest edge %0d",
                        j, word_expected(j), word_earliest(j)));
    end

    // Updates refer to closing words
    for (int u = 0; u < update_count; u++) begin
      index = -1;
      for (int j = 0; j < word_count; j++)
        if (word_expected(j) == int'(updates[u][63:32]) && packets[3*j+1][0])
          index = j;
      if (index < 0)
        case_error($sformatf("update %0d names edge %0d, at which no closing word is expected",
                        u, int'(updates[u][63:32])));
      closing_word[u] = index;
    end

    // Workload source
    if (pattern_cycles > 0) begin
      if (pattern_samples <= 0 || sample_count < pattern_samples) begin
        case_error("the workload has no whole source pattern");
        return;
      end
      index = 0;
      for (int p = 0; p < sample_count / pattern_samples; p++) begin
        int count = 0;
        while (index < sample_count && sample_edge(index) < sample_edge(0) + (p + 1) * pattern_cycles) begin
          count++;
          index++;
        end
        if (count != pattern_samples)
          case_error($sformatf("source pattern %0d holds %0d samples, not %0d", p, count, pattern_samples));
      end
    end
  endtask

  // Drivers
  task automatic drive_reset(int e);
    if (e == 1)
      rst_n = 1'b1;
    if (reset_fall > 0 && e == reset_fall + 1)
      rst_n = 1'b0;
    if (reset_fall > 0 && e == reset_rise + 1)
      rst_n = 1'b1;
  endtask

  task automatic drive_samples(int e);
    if (next_sample < sample_count && sample_edge(next_sample) == e) begin
      in_valid = 1'b1;
      in_i = samples[next_sample][31:16];
      in_q = samples[next_sample][15:0];
      next_sample++;
    end else begin
      in_valid = 1'b0;
      in_i = 'x;
      in_q = 'x;
    end
  endtask

  task automatic drive_packets(int e);
    if (!word_offered && next_word < word_count && e >= 0 && e >= word_earliest(next_word))
      word_offered = 1'b1;
    pkt_in_valid = word_offered;
    pkt_in_last = word_offered ? packets[3*next_word+1][0] : 1'bx;
    pkt_in_data = word_offered ? packets[3*next_word+2] : 'x;
    pkt_out_ready = e >= 0 ? ready_mask[e % 64] : 1'b0;
  endtask

  // Sample output
  task automatic watch_samples(int e);
    int sample_base;
    int n;
    int depth;
    int offset;

    if (reset_fall > 0 && e == reset_rise + 1) begin
      second_output_base = outputs_seen;
      frame = second_sample_base - 1;
    end
    while (frame + 1 < sample_count && sample_edge(frame + 1) <= e - (K_OUT + 1))
      frame++;

    if ($isunknown(out_valid)) begin
      mismatch("out_valid is unknown");
      return;
    end
    if (valid_held_low(e) && out_valid)
      mismatch("out_valid is high during reset");

    // The data registers are not reset, so the hold is checked only outside a reset
    if (in_mid_reset(e))
      output_held = 1'b0;
    if (!out_valid && output_held && {out_i, out_q} !== held_output)
      mismatch($sformatf("out_i and out_q change to I=%h Q=%h with out_valid low, the last output was I=%h Q=%h",
                         out_i, out_q, held_output[31:16], held_output[15:0]));

    if (out_valid) begin
      if ($isunknown({out_i, out_q}))
        mismatch($sformatf("output sample %0d is unknown (I=%h Q=%h)", outputs_seen, out_i, out_q));
      if (outputs_seen >= out_count) begin
        mismatch($sformatf("output sample %0d is beyond the %0d expected", outputs_seen, out_count));
      end else begin
        if (int'(expect_out[outputs_seen][63:32]) != e)
          mismatch($sformatf("output sample %0d is seen here, expected at edge %0d",
                             outputs_seen, int'(expect_out[outputs_seen][63:32])));
        if ({out_i, out_q} !== expect_out[outputs_seen][31:0])
          mismatch($sformatf("output sample %0d is I=%h Q=%h, expected I=%h Q=%h", outputs_seen,
                             out_i, out_q, expect_out[outputs_seen][31:16], expect_out[outputs_seen][15:0]));
      end
      held_output = {out_i, out_q};
      output_held = 1'b1;

      // Latency from the frame in which the output was seen
      sample_base = reset_fall > 0 && e > reset_rise ? second_sample_base : 0;
      n = outputs_seen - (outputs_seen >= second_output_base ? second_output_base : 0);
      if (frame < sample_base) begin
        mismatch($sformatf("output sample %0d is seen before any sample was accepted", outputs_seen));
      end else begin
        depth = frame - sample_base - n;
        offset = e - sample_edge(frame);
        if (!latency_set) begin
          latency_set = 1'b1;
          latency_depth = depth;
          latency_offset = offset;
        end else if (depth != latency_depth || offset != latency_offset) begin
          mismatch($sformatf("output sample %0d leaves %0d frames and %0d edges after its input, the first left %0d and %0d",
                             outputs_seen, depth, offset, latency_depth, latency_offset));
        end
      end

      out_edge[outputs_seen] = e;
      outputs_seen++;
    end else if (outputs_seen < out_count && int'(expect_out[outputs_seen][63:32]) == e) begin
      mismatch($sformatf("output sample %0d, expected here (I=%h Q=%h), is missing", outputs_seen,
                         expect_out[outputs_seen][31:16], expect_out[outputs_seen][15:0]));
      out_edge[outputs_seen] = -1;
      outputs_seen++;
    end
  endtask

  // Packet input
  task automatic watch_packets_in(int e);
    if ($isunknown(pkt_in_ready)) begin
      mismatch("pkt_in_ready is unknown");
      return;
    end
    if (ready_held_low(e) && pkt_in_ready) begin
      mismatch("pkt_in_ready is high during reset");
      return;
    end

    if (word_offered && pkt_in_ready) begin
      accept_edge[next_word] = e;
      for (int u = 0; u < update_count; u++)
        if (closing_word[u] == next_word)
          loop_closed[u] = e;
      if (check_accept && e != word_expected(next_word))
        mismatch($sformatf("packet word %0d is accepted here, expected at edge %0d",
                           next_word, word_expected(next_word)));
      if (reset_fall > 0 && e > reset_rise && !first_word_after_reset) begin
        first_word_after_reset = 1'b1;
        if (e != reset_rise + 6 || e != word_expected(next_word))
          mismatch($sformatf("the first packet word after the reset is accepted here, expected at edge %0d",
                             reset_rise + 6));
      end
      next_word++;
      word_offered = 1'b0;
    end else if (check_accept && next_word < word_count && word_expected(next_word) == e) begin
      mismatch($sformatf("packet word %0d, expected to be accepted here, is not%s", next_word,
                         word_offered ? "" : " offered"));
    end
  endtask

  // Packet output
  task automatic watch_packets_out(int e);
    bit transfer;
    logic [63:0] expected_data;
    bit expected_last;

    if ($isunknown(pkt_out_valid)) begin
      mismatch("pkt_out_valid is unknown");
      return;
    end
    if (valid_held_low(e) && pkt_out_valid)
      mismatch("pkt_out_valid is high during reset");

    if (transfer_before && pkt_out_valid)
      mismatch("pkt_out_valid is high in the cycle after a transfer");
    if (offer_before && !in_mid_reset(e) && (!pkt_out_valid || {pkt_out_last, pkt_out_data} !== offer_word))
      mismatch($sformatf("the word offered at edge %0d (%h) is withdrawn or changed before it was taken",
                         e - 1, offer_word[63:0]));

    transfer = pkt_out_valid && pkt_out_ready;
    if (transfer) begin
      if (words_seen >= pkt_count) begin
        mismatch($sformatf("output packet word %0d (%h) is beyond the %0d expected",
                           words_seen, pkt_out_data, pkt_count));
      end else begin
        expected_last = expect_pkt[2*words_seen][0];
        expected_data = expect_pkt[2*words_seen+1];
        if (pkt_out_data !== expected_data || pkt_out_last !== expected_last)
          mismatch($sformatf("output packet word %0d is %h last %b, expected %h last %b", words_seen,
                             pkt_out_data, pkt_out_last, expected_data, expected_last));
      end
      if (packet_start && pkt_out_data[63:56] == READ_RESPONSE && pkt_out_data[47:32] == ID_ADDRESS) begin
        if (iterations_seen && iterations != int'(pkt_out_data[3:0]))
          mismatch($sformatf("ID reads %0d iterations, an earlier read gave %0d", pkt_out_data[3:0], iterations));
        iterations = int'(pkt_out_data[3:0]);
        iterations_seen = 1'b1;
      end
      packet_start = pkt_out_last === 1'b1;
      words_seen++;
    end

    transfer_before = transfer;
    offer_before = pkt_out_valid && !pkt_out_ready;
    offer_word = {pkt_out_last, pkt_out_data};
    if (in_mid_reset(e))
      packet_start = 1'b1;
  endtask

  // Adaptation loop, as each change takes effect
  task automatic watch_loop(int e);
    for (int u = loop_oldest; u < update_count; u++) begin
      bit second;
      int sample;
      int cycles;

      if (loop_closed[u] < 0 || loop_settled[u])
        continue;
      second = reset_fall > 0 && loop_closed[u] > reset_rise;
      sample = (second ? second_output_base : 0) + int'(updates[u][31:0]);

      if (sample < outputs_seen && (second || sample < second_output_base)) begin
        loop_settled[u] = 1'b1;
        if (out_edge[sample] < 0)
          continue;
        cycles = out_edge[sample] - loop_closed[u];
        if (cycles > loop_limit) begin
          loop_missed = 1'b1;
          mismatch($sformatf("update %0d, closed at edge %0d, reaches output sample %0d after %0d cycles, over the loop bound of %0d",
                             u, loop_closed[u], int'(updates[u][31:0]), cycles, loop_limit));
        end else begin
          loop_checked++;
          if (cycles > loop_worst)
            loop_worst = cycles;
        end
      end else if (!second && reset_fall > 0 && e > reset_fall) begin
        // A reset before the output drops the change. It counts as cut off
        // only where the case expects its output sample after the reset, and
        // the count at the end fails any other.
        if (e > reset_rise) begin
          loop_settled[u] = 1'b1;
          if (sample >= first_outputs) begin
            loop_cut++;
            $display("LOOP update %0d, closed at edge %0d, cut off by the reset at edge %0d before output sample %0d",
                     u, loop_closed[u], reset_fall, sample);
          end
        end
      end else if (e - loop_closed[u] > loop_limit) begin
        loop_settled[u] = 1'b1;
        loop_missed = 1'b1;
        mismatch($sformatf("update %0d, closed at edge %0d, has no output sample %0d within the loop bound of %0d cycles",
                           u, loop_closed[u], int'(updates[u][31:0]), loop_limit));
      end
    end

    while (loop_oldest < update_count && loop_settled[loop_oldest])
      loop_oldest++;
  endtask

  task automatic report_loop();
    string changes;
    string cut;

    if (update_count == 0) begin
      $display("LOOP no weight change in this run, bound %0d", loop_limit);
      return;
    end

    // Literals go straight into strings, since an empty one in a
    // conditional expression prints as a space
    changes = "weight changes";
    if (loop_checked == 1)
      changes = "weight change";
    cut = "";
    if (loop_cut > 0)
      cut = $sformatf(", %0d cut off by a reset", loop_cut);
    $display("LOOP %0d %s checked as they happened%s, worst %0d cycles, bound %0d",
             loop_checked, changes, cut, loop_worst, loop_limit);
    if (loop_checked + loop_cut != update_count)
      mismatch($sformatf("only %0d of %0d weight changes were seen to take effect within the loop bound",
                         loop_checked, update_count - loop_cut));
  endtask

  // Figures
  task automatic report_figures();
    int worst_loop;
    int first_output;
    int counted;
    int windows;

    if (next_sample != sample_count)
      mismatch($sformatf("only %0d of %0d input samples were offered", next_sample, sample_count));
    if (reset_fall > 0 && !first_word_after_reset)
      mismatch("no packet word was accepted after the reset");

    if (!iterations_seen) begin
      mismatch("no read response of the ID register, so the iteration count is unknown");
    end else begin
      $display("FIGURE iterations %0d", iterations);
      if (iterations != ITERATIONS)
        mismatch($sformatf("ID gives %0d iterations, the design is built with %0d", iterations, ITERATIONS));
    end

    if (!latency_set) begin
      mismatch("no output sample, so the latency cannot be measured");
    end else begin
      if ((2 * latency_depth + latency_offset) % 2 == 0)
        $display("FIGURE latency_periods %0d", (2 * latency_depth + latency_offset) / 2);
      else
        $display("FIGURE latency_periods %0d.5", (2 * latency_depth + latency_offset) / 2);
      if (latency_offset != K_OUT + 1)
        mismatch($sformatf("outputs are seen %0d edges after their frame starts, not %0d", latency_offset, K_OUT + 1));
      if (latency_depth != ITERATION_DELAY * ITERATIONS)
        mismatch($sformatf("outputs leave %0d frames after their input, not %0d for %0d iterations",
                           latency_depth, ITERATION_DELAY * ITERATIONS, ITERATIONS));
    end

    // Adaptation loop, from the observed closing words
    if (update_count > 0) begin
      worst_loop = -1;
      for (int u = 0; u < update_count; u++) begin
        int word = -1;
        int closed;
        bit second;
        int sample_base;
        int sample_end;
        int output_base;
        int output_end;
        int swap_frame;
        int target;
        int loop_cycles;

        for (int j = 0; j < word_count; j++)
          if (word_expected(j) == int'(updates[u][63:32]) && packets[3*j+1][0])
            word = j;
        if (word >= next_word) begin
          mismatch($sformatf("update %0d: its closing word %0d was never accepted", u, word));
          continue;
        end
        closed = accept_edge[word];
        second = reset_fall > 0 && closed > reset_rise;
        sample_base = second ? second_sample_base : 0;
        sample_end = second ? sample_count : second_sample_base;
        output_base = second ? second_output_base : 0;
        output_end = reset_fall > 0 && !second ? second_output_base : outputs_seen;

        swap_frame = -1;
        for (int m = sample_end - 1; m >= sample_base; m--)
          if (sample_edge(m) >= closed + SWAP_CYCLES)
            swap_frame = m;
        if (swap_frame < 0) begin
          mismatch($sformatf("update %0d: no frame starts %0d edges after its closing word at edge %0d",
                             u, SWAP_CYCLES, closed));
          continue;
        end
        target = swap_frame - sample_base - DETECT_DEPTH - HALF_PULSE;
        if (target != int'(updates[u][31:0]))
          mismatch($sformatf("update %0d: closing word at edge %0d gives n* = %0d, the case has %0d",
                             u, closed, target, int'(updates[u][31:0])));
        // Cut off by the reset, with no output to time
        if (!second && reset_fall > 0 && int'(updates[u][31:0]) >= first_outputs)
          continue;
        if (output_base + int'(updates[u][31:0]) >= output_end
            || out_edge[output_base + int'(updates[u][31:0])] < 0) begin
          mismatch($sformatf("update %0d: output sample %0d was not seen", u, int'(updates[u][31:0])));
          continue;
        end
        loop_cycles = out_edge[output_base + int'(updates[u][31:0])] - closed;
        if (loop_cycles > worst_loop)
          worst_loop = loop_cycles;
      end
      if (worst_loop >= 0)
        $display("FIGURE loop_cycles %0d", worst_loop);
    end

    // Throughput over whole source patterns once output has started
    if (pattern_cycles > 0) begin
      counted = 0;
      windows = 0;
      first_output = outputs_seen > 0 ? out_edge[0] : -1;
      if (first_output >= 0) begin
        for (int p = 0; p < sample_count / pattern_samples; p++) begin
          int start = sample_edge(0) + p * pattern_cycles;
          if (start < first_output)
            continue;
          windows++;
          for (int n = 0; n < outputs_seen && n < MAX_SAMPLES; n++)
            if (out_edge[n] >= start && out_edge[n] < start + pattern_cycles)
              counted++;
        end
      end
      if (windows == 0) begin
        mismatch("no whole source pattern after the output started, so sample_msps cannot be measured");
      end else begin
        $display("FIGURE sample_msps %0.2f", real'(counted) * CLOCK_MHZ / (real'(windows) * pattern_cycles));
        if (counted != windows * pattern_samples)
          mismatch($sformatf("%0d output samples over %0d source patterns, the source gave %0d",
                             counted, windows, windows * pattern_samples));
      end
    end
  endtask

  // One step per edge, taken in the low phase before it
  task automatic run();
    real period_ns;
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;

    // A lower loop bound serves only to show the check failing
    if (!$value$plusargs("loop_limit=%d", loop_limit))
      loop_limit = LOOP_LIMIT;
    if (loop_limit < 0 || loop_limit > LOOP_LIMIT) begin
      failures++;
      $display("OPTION ERROR: +loop_limit=%0d is outside 0 to %0d cycles", loop_limit, LOOP_LIMIT);
      return;
    end
    foreach (loop_closed[i]) loop_closed[i] = -1;

    frame = -1;
    second_output_base = MAX_SAMPLES;
    packet_start = 1'b1;

    for (edge_number = -RESET_LEAD_EDGES; ; edge_number++) begin
      drive_reset(edge_number);
      drive_samples(edge_number);
      drive_packets(edge_number);
      if (edge_number >= 0) begin
        watch_samples(edge_number);
        watch_packets_in(edge_number);
        watch_packets_out(edge_number);
        watch_loop(edge_number);
      end

      // The first loop miss ends the run
      if (failures >= MAX_REPORTS || loop_missed)
        return;
      if (edge_number >= last_edge && next_sample == sample_count && next_word == word_count
          && outputs_seen >= out_count && words_seen >= pkt_count) begin
        report_figures();
        report_loop();
        return;
      end
      if (edge_number >= last_edge + WATCHDOG_EDGES) begin
        mismatch($sformatf("watchdog: %0d of %0d output samples, %0d of %0d output words and %0d of %0d packet words",
                           outputs_seen, out_count, words_seen, pkt_count, next_word, word_count));
        return;
      end

      #((period_ps - high_ps) * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  endtask

  initial begin
    load_case();
    if (!case_failed)
      run();
    if (failures > MAX_REPORTS)
      $display("%0d more mismatches not shown", failures - MAX_REPORTS);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
