// Self-checking top-level testbench of amethyst_str
module amethyst_str_tb;

  localparam int LANES      = 4;
  localparam int WORD_BITS  = 144;
  localparam int MAX_WORDS  = 1 << 16;
  localparam int MAX_EXPECT = 1 << 16;
  localparam int MAX_BURSTS = 128;
  localparam int MAX_RESETS = 64;
  localparam int MAX_RING   = 256;
  localparam int MAX_PARTS  = 4;

  // Bench estimates of the pipeline in core clocks. A converter word reaches the top's raw input
  // register about RAW_LATENCY clocks after the bench drives it, and the first output word of a
  // burst leaves the lanes about OUTPUT_LATENCY clocks after the start word's raw tag. Outputs are
  // matched to descriptors within MATCH_TOLERANCE, so these figures need not be exact.
  localparam int RAW_LATENCY     = 9;
  localparam int OUTPUT_LATENCY  = 74;
  localparam int MATCH_TOLERANCE = 16;
  localparam int DESC_LEAD       = 1024;
  localparam int DESC_LEAD_MAX   = 1900;

  // minimum reset lengths
  localparam int CORE_RESET_CLOCKS = 16;
  localparam int ADC_RESET_CLOCKS  = 16;
  localparam int RING_RESET_CLOCKS = 4;

  // A burst whose raw words or output fall between a core or converter reset's assertion and
  // RESET_REACH clocks after its release may be cut, lost or tracked differently. A held lane
  // must show a zero mask from HOLD_LATENCY clocks after its converter reset.
  localparam int RESET_REACH  = 96;
  localparam int HOLD_LATENCY = 20;

  // A converter reset that falls inside core clock c is in the top's raw input register in clock
  // c + 2, the lane's dly_valid and err_en are 0 from c + 4, and its mask is 0 from c + 15.
  localparam int HOLD_MASK_CLOCKS = 15;

  // A ring node leaves reset on the third ring clock edge after ring_rst_n rises, through its
  // synchronizer, and a frame byte sent earlier is lost. The first access after a ring reset is
  // sent in the first ring clock that the node can take.
  localparam int RING_SETTLE = 2;

  // The top's register takes a ring write at the 5th core edge after the ring edge at which the
  // top's node takes the request's last byte (three synchronizer stages and the strobe). Burst
  // control must use a new MAX_LEN in the first or second clock after that edge, and a burst that
  // it ends there shows its last word CUT_TO_OUTPUT clocks later.
  localparam int WRITE_EDGES   = 5;
  localparam int CUT_TO_OUTPUT = 68;

  localparam int RING_TIMEOUT = 200;
  localparam int DRAIN_CLOCKS = 400;
  localparam int PART_CLOCKS  = 5000;

  // run options
  string test_name;
  real   period_ns;
  int    seed;

  // clocks and resets
  logic             core_clk   = 1'b0;
  logic [LANES-1:0] adc_clk    = '0;
  logic             ring_clk   = 1'b0;
  logic             core_rst_n = 1'b0;
  logic [LANES-1:0] adc_rst_n  = '0;
  logic             ring_rst_n = 1'b0;

  // converter side
  logic [WORD_BITS-1:0] adc_data [LANES];

  // symbol side
  logic [103:0] sym_data [LANES];
  logic [12:0]  sym_mask [LANES];

  // descriptors
  logic        desc_valid = 1'b0;
  logic [15:0] desc_data  = '0;
  logic        desc_ready;

  // register ring
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = '0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  // scan held off
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  amethyst_str dut (
    .adc0_clk       (adc_clk[0]),
    .adc1_clk       (adc_clk[1]),
    .adc2_clk       (adc_clk[2]),
    .adc3_clk       (adc_clk[3]),
    .adc0_rst_n     (adc_rst_n[0]),
    .adc1_rst_n     (adc_rst_n[1]),
    .adc2_rst_n     (adc_rst_n[2]),
    .adc3_rst_n     (adc_rst_n[3]),
    .adc0_data      (adc_data[0]),
    .adc1_data      (adc_data[1]),
    .adc2_data      (adc_data[2]),
    .adc3_data      (adc_data[3]),
    .sym0_data      (sym_data[0]),
    .sym1_data      (sym_data[1]),
    .sym2_data      (sym_data[2]),
    .sym3_data      (sym_data[3]),
    .sym0_mask      (sym_mask[0]),
    .sym1_mask      (sym_mask[1]),
    .sym2_mask      (sym_mask[2]),
    .sym3_mask      (sym_mask[3]),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case description
  int         case_words = 0;
  int         phase_ps     [LANES];
  int         stream_delay [LANES];
  int         burst_total = 0;
  logic [7:0] burst_onu    [MAX_BURSTS];
  int         burst_start  [MAX_BURSTS];
  int         burst_count  [MAX_BURSTS][LANES];
  int         burst_offset [MAX_BURSTS][LANES];
  int         reset_total = 0;
  string      reset_kind   [MAX_RESETS];
  int         reset_word   [MAX_RESETS];
  int         reset_burst  [MAX_RESETS];
  int         reset_clocks [MAX_RESETS];
  int         ring_total = 0;
  int         ring_word    [MAX_RING];
  int         ring_node    [MAX_RING];
  logic       ring_write   [MAX_RING];
  logic [7:0] ring_addr    [MAX_RING];
  logic [7:0] ring_data    [MAX_RING];
  logic [7:0] ring_expect  [MAX_RING];
  logic       ring_check   [MAX_RING];
  bit         desc_exact   [MAX_BURSTS];
  int         desc_lead    [MAX_BURSTS];
  int         cut_access   [MAX_BURSTS];
  bit         case_ready = 1'b0;

  // A run takes one case or several in a row, part p from word part_word[p] of the joined streams.
  int    part_total = 0;
  string part_dir   [MAX_PARTS];
  int    part_word  [MAX_PARTS + 1];
  int    part_stream_end [MAX_PARTS];
  int    part_burst [MAX_PARTS + 1];
  int    part_reset [MAX_PARTS + 1];
  int    part_ring  [MAX_PARTS + 1];

  // run state
  longint cycle              = 0;
  bit     checking           = 1'b0;
  bit     stream_go          = 1'b0;
  longint stream_start_cycle = 0;
  int     stream_part        = 0;
  longint tstamp_zero_cycle  = 0;
  bit     core_in_reset      = 1'b1;
  bit     ring_in_reset      = 1'b1;
  int     resets_done        = 0;
  longint reset_assert_cycle  [MAX_RESETS];
  longint reset_release_cycle [MAX_RESETS];
  bit     reset_hits_bursts   [MAX_RESETS];
  longint held_from  [LANES];
  longint held_until [LANES];
  longint burst_output_cycle [MAX_BURSTS];
  longint ring_taken_cycle   [MAX_RING];

  // results
  longint symbols_counted         = 0;
  longint clocks_counted          = 0;
  int     bursts_seen_since_reset = 0;
  bit     burst_seen [MAX_BURSTS];

  bit failed = 1'b0;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  // random numbers of the run
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_fraction();
    return real'(next_random() % 1000) / 1000.0;
  endfunction

  // case names of the run, separated by commas
  task automatic split_cases();
    int first;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (part_total == MAX_PARTS) begin
          fail("too many cases in one run");
        end
        part_dir[part_total] = {"tests/cases/", test_name.substr(first, i - 1), "/"};
        part_total++;
        first = i + 1;
      end
    end
  endtask

  // case file, its words, bursts, resets and ring accesses placed after those of earlier cases
  task automatic read_case(input int part);
    int         fd;
    string      line;
    string      key;
    string      word;
    int         items;
    int         a;
    int         b;
    int         c;
    int         d;
    int         e;
    int         words;
    int         run_words;
    int         word_base;
    int         burst_base;
    int         ring_base;
    logic [7:0] hex_a;
    logic [7:0] hex_b;
    logic [7:0] hex_c;

    if (part == 0) begin
      for (int l = 0; l < LANES; l++) begin
        phase_ps[l]     = 0;
        stream_delay[l] = 0;
      end
      for (int i = 0; i < MAX_BURSTS; i++) begin
        burst_start[i]        = -1;
        burst_seen[i]         = 1'b0;
        burst_output_cycle[i] = -1;
        desc_exact[i]         = 1'b0;
        cut_access[i]         = -1;
        for (int l = 0; l < LANES; l++) begin
          burst_count[i][l] = -1;
        end
      end
      for (int i = 0; i < MAX_RING; i++) begin
        ring_taken_cycle[i] = -1;
      end
    end
    words      = 0;
    run_words  = 0;
    word_base  = case_words;
    burst_base = burst_total;
    ring_base  = ring_total;

    fd = $fopen({part_dir[part], "case.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", part_dir[part], "case.txt"});
    end
    while ($fgets(line, fd) != 0) begin
      items = $sscanf(line, "%s", key);
      if (items < 1) begin
        continue;
      end
      if (key == "words") begin
        items = $sscanf(line, "%s %d", key, words);
      end else if (key == "run") begin
        items = $sscanf(line, "%s %d", key, run_words);
      end else if (key == "phase" || key == "delay") begin
        items = $sscanf(line, "%s %d %d", key, a, b);
        if (part == 0 && key == "phase") begin
          phase_ps[a] = b;
        end else if (part == 0) begin
          stream_delay[a] = b;
        end else if ((key == "phase" ? phase_ps[a] : stream_delay[a]) != b) begin
          fail({"the cases of one run must share their lane phases and delays: ", part_dir[part]});
        end
      end else if (key == "burst") begin
        items = $sscanf(line, "%s %d %d %d %d %d", key, a, b, c, d, e);
        a += burst_base;
        if (a < 0 || a >= MAX_BURSTS) begin
          fail("burst index out of range in case.txt");
        end
        burst_count[a][0] = b;
        burst_count[a][1] = (items == 6) ? c : b;
        burst_count[a][2] = (items == 6) ? d : b;
        burst_count[a][3] = (items == 6) ? e : b;
      end else if (key == "reset") begin
        items = $sscanf(line, "%s %s %d %d %d", key, word, a, b, c);
        reset_kind[reset_total]   = word;
        reset_word[reset_total]   = word_base + a;
        reset_burst[reset_total]  = (items == 5) ? burst_base + b : -1;
        reset_clocks[reset_total] = (items == 5) ? c : 0;
        if (word == "table") begin
          items = $sscanf(line, "%s %s %d %d", key, word, a, b);
          if (items != 4) begin
            fail("a table reset needs its word and its core clock");
          end
          reset_clocks[reset_total] = b;
        end
        reset_total++;
      end else if (key == "ring") begin
        items = $sscanf(line, "%s %d %d %s %h %h %h", key, a, b, word, hex_a, hex_b, hex_c);
        ring_word[ring_total]   = word_base + a;
        ring_node[ring_total]   = b;
        ring_write[ring_total]  = (word == "w");
        ring_check[ring_total]  = (word != "rx");
        ring_addr[ring_total]   = hex_a;
        ring_data[ring_total]   = hex_b;
        ring_expect[ring_total] = (items == 7) ? hex_c : hex_b;
        ring_total++;
      end else if (key == "lead") begin
        items = $sscanf(line, "%s %d %d", key, a, b);
        desc_exact[burst_base + a] = 1'b1;
        desc_lead[burst_base + a]  = b;
      end else if (key == "cut") begin
        items = $sscanf(line, "%s %d %d", key, a, b);
        cut_access[burst_base + a] = ring_base + b;
      end
    end
    $fclose(fd);

    part_stream_end[part]  = word_base + words;
    case_words             = word_base + ((run_words > words) ? run_words : words);
    part_word[part + 1]    = case_words;
    part_reset[part + 1]   = reset_total;
    part_ring[part + 1]    = ring_total;
    if (words <= 0 || case_words > MAX_WORDS) begin
      fail("case.txt gives no usable word count");
    end
  endtask

  // descriptors
  logic [31:0] desc_lines [MAX_BURSTS];

  task automatic read_descriptors(input int part);
    int offset;
    int first;
    for (int i = 0; i < MAX_BURSTS; i++) begin
      desc_lines[i] = '1;
    end
    $readmemh({part_dir[part], "desc.hex"}, desc_lines);
    first = burst_total;
    while (burst_total < MAX_BURSTS && desc_lines[burst_total - first] != '1) begin
      burst_onu[burst_total]   = desc_lines[burst_total - first][31:24];
      burst_start[burst_total] = part_word[part] + int'(desc_lines[burst_total - first][23:0]);
      if (burst_count[burst_total][0] < 0) begin
        fail($sformatf("case.txt gives no word count for burst %0d", burst_total));
      end
      burst_total++;
    end
    part_burst[part + 1] = burst_total;
    for (int l = 0; l < LANES; l++) begin
      offset = 0;
      for (int i = 0; i < burst_total; i++) begin
        burst_offset[i][l] = offset;
        offset += burst_count[i][l];
      end
    end
  endtask

  // descriptors are sent up to the end of the running case
  function automatic int part_end_burst();
    return part_burst[stream_part + 1];
  endfunction

  // timing estimates in bench cycles
  function automatic longint raw_cycle(input int word_index);
    return stream_start_cycle + longint'(word_index) + RAW_LATENCY;
  endfunction

  function automatic longint output_cycle(input int burst);
    return raw_cycle(burst_start[burst]) + OUTPUT_LATENCY;
  endfunction

  function automatic int burst_length(input int burst);
    int length;
    length = 0;
    for (int l = 0; l < LANES; l++) begin
      if (burst_count[burst][l] > length) begin
        length = burst_count[burst][l];
      end
    end
    return length;
  endfunction

  // expected arrival in units of 16 clocks of tstamp, rounded to the nearest unit
  function automatic logic [7:0] arrival(input int word_index);
    longint tag;
    tag = raw_cycle(word_index) - tstamp_zero_cycle;
    return 8'((tag + 8) >>> 4);
  endfunction

  // tstamp of the handshake of a descriptor offered at an exact lead, 16A less that lead
  function automatic longint handshake_tstamp(input int burst);
    longint tag;
    tag = raw_cycle(burst_start[burst]) - tstamp_zero_cycle;
    return 16 * ((tag + 8) >>> 4) - longint'(desc_lead[burst]);
  endfunction

  function automatic bit burst_hit(input int burst, output longint first_assert);
    longint raw_first;
    longint out_last;
    bit     hit;
    hit          = 1'b0;
    first_assert = 0;
    raw_first    = raw_cycle(burst_start[burst]);
    out_last     = output_cycle(burst) + burst_length(burst);
    for (int e = 0; e < resets_done; e++) begin
      if (reset_hits_bursts[e]
          && raw_first - MATCH_TOLERANCE <= reset_release_cycle[e] + RESET_REACH
          && out_last + MATCH_TOLERANCE >= reset_assert_cycle[e]) begin
        if (!hit || reset_assert_cycle[e] < first_assert) begin
          first_assert = reset_assert_cycle[e];
        end
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // core and ring clocks
  initial begin
    wait (case_ready);
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    wait (case_ready);
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // lane clock, word stream and output check
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [WORD_BITS-1:0] words    [MAX_WORDS];
    logic [119:0]         expected [MAX_EXPECT];
    int                   expected_total = 0;

    initial begin
      wait (case_ready);
      #(real'(phase_ps[l]) / 1000.0);
      forever begin
        #(period_ns / 2.0) adc_clk[l] = ~adc_clk[l];
      end
    end

    initial begin
      for (int i = 0; i < MAX_EXPECT; i++) begin
        expected[i] = '1;
      end
      wait (case_ready);
      for (int p = 0; p < part_total; p++) begin
        $readmemh($sformatf("%sadc%0d.hex", part_dir[p], l), words, part_word[p], part_stream_end[p] - 1);
        $readmemh($sformatf("%sexpect%0d.hex", part_dir[p], l), expected, expected_total);
        while (expected_total < MAX_EXPECT && expected[expected_total][119:117] == 3'b000) begin
          expected_total++;
        end
      end
    end

    // word stream
    logic [WORD_BITS-1:0] word_out   = '0;
    int                   word_index = -1;
    int                   delay_left = 0;
    int                   lane_part  = 0;

    always @(posedge adc_clk[l]) begin
      int index;
      int delay;
      if (stream_go) begin
        index = word_index;
        delay = delay_left;

        // the next case of the run starts with the lane's delay again
        if (lane_part != stream_part) begin
          lane_part <= stream_part;
          index = part_word[stream_part] - 1;
          delay = 0;
        end

        if (delay < stream_delay[l]) begin
          delay_left <= delay + 1;
          word_index <= index;
        end else if (index + 1 < part_word[stream_part + 1]) begin
          // past the words of the case's stream, up to its run length, the lane carries zero words
          word_out   <= (index + 1 < part_stream_end[stream_part]) ? words[index + 1] : '0;
          word_index <= index + 1;
          delay_left <= delay;
        end else begin
          word_out   <= '0;
          word_index <= part_word[stream_part + 1];
          delay_left <= delay;
        end
      end
    end

    assign adc_data[l] = word_out;

    // output check
    bit     in_run        = 1'b0;
    int     run_burst     = -1;
    int     run_length    = 0;
    bit     run_hit       = 1'b0;
    longint run_hit_cycle = 0;
    int     next_burst    = 0;

    function automatic bit mask_legal(input logic [12:0] mask);
      return mask == 13'h07FF || mask == 13'h0FFF || mask == 13'h1FFF;
    endfunction

    // Words of a burst that a ring write of MAX_LEN cuts, when the new value first applies in the
    // second clock after the write, or -1 while the write has not reached the top's node. One
    // word fewer is also right.
    function automatic int cut_words(input int burst);
      longint taken;
      taken = ring_taken_cycle[cut_access[burst]];
      if (taken < 0) begin
        return -1;
      end
      return int'(taken + WRITE_EDGES + 1 + CUT_TO_OUTPUT - burst_output_cycle[burst] + 1);
    endfunction

    function automatic logic [103:0] valid_symbols(input logic [103:0] data, input logic [12:0] mask);
      logic [103:0] kept;
      for (int n = 0; n < 13; n++) begin
        kept[8*n +: 8] = mask[n] ? data[8*n +: 8] : 8'h00;
      end
      return kept;
    endfunction

    // Match a new output run to the expected burst due near this cycle. A burst that a reset hit
    // may be passed over, any other one that is passed over was lost.
    task automatic match_run();
      longint first_assert;
      longint due;
      while (next_burst < burst_total) begin
        if (burst_count[next_burst][l] == 0) begin
          next_burst++;
          continue;
        end
        due = output_cycle(next_burst);
        if (cycle > due + MATCH_TOLERANCE) begin
          if (!burst_hit(next_burst, first_assert)) begin
            fail($sformatf("lane %0d: burst %0d (start word %0d) gave no output", l, next_burst,
                           burst_start[next_burst]));
          end
          next_burst++;
          continue;
        end
        if (cycle < due - MATCH_TOLERANCE) begin
          fail($sformatf("lane %0d: nonzero mask outside every burst (burst %0d is due in cycle %0d)",
                         l, next_burst, due));
        end
        run_burst     = next_burst;
        run_hit       = burst_hit(next_burst, first_assert);
        run_hit_cycle = first_assert;
        next_burst++;
        if (!burst_seen[run_burst]) begin
          burst_seen[run_burst] = 1'b1;
          bursts_seen_since_reset++;
        end
        return;
      end
      fail($sformatf("lane %0d: nonzero mask after the last expected burst", l));
    endtask

    always @(posedge core_clk) begin
      logic [12:0]  mask;
      logic [103:0] data;
      logic [119:0] want;
      bit           loose;
      mask = sym_mask[l];
      data = sym_data[l];

      if (checking && mask != '0) begin
        if (!mask_legal(mask)) begin
          fail($sformatf("lane %0d: mask %h is not 11, 12 or 13 leading symbols", l, mask));
        end
        if (cycle >= held_from[l] && cycle <= held_until[l]) begin
          fail($sformatf("lane %0d: nonzero mask while the lane is held after its converter reset", l));
        end
        if (!in_run) begin
          match_run();
          in_run     = 1'b1;
          run_length = 0;
          if (burst_output_cycle[run_burst] < 0) begin
            burst_output_cycle[run_burst] = cycle;
          end
        end
        run_hit = burst_hit(run_burst, run_hit_cycle);
        loose = run_hit && cycle >= run_hit_cycle + 4;
        if (run_length >= burst_count[run_burst][l] && !run_hit) begin
          fail($sformatf("lane %0d: mask nonzero after the %0d words of burst %0d", l,
                         burst_count[run_burst][l], run_burst));
        end
        if (cut_access[run_burst] >= 0 && cut_words(run_burst) >= 0 && run_length >= cut_words(run_burst)
            && !run_hit) begin
          fail($sformatf("lane %0d: burst %0d runs on past its MAX_LEN cut after %0d words", l, run_burst,
                         cut_words(run_burst)));
        end
        if (!loose) begin
          want = expected[burst_offset[run_burst][l] + run_length];
          if (mask != want[116:104] || valid_symbols(data, mask) != valid_symbols(want[103:0], mask)) begin
            fail($sformatf("lane %0d: burst %0d word %0d is %h %h, expected %h %h", l, run_burst,
                           run_length, mask, data, want[116:104], want[103:0]));
          end
        end
        if (!run_hit) begin
          for (int n = 0; n < 13; n++) begin
            symbols_counted += longint'(mask[n]);
          end
          clocks_counted++;
        end
        run_length++;
      end else if (checking && in_run) begin
        run_hit = burst_hit(run_burst, run_hit_cycle);
        if (cut_access[run_burst] >= 0 && !run_hit) begin
          if (cut_words(run_burst) < 0) begin
            fail($sformatf("lane %0d: burst %0d ended after %0d words, before its MAX_LEN write", l,
                           run_burst, run_length));
          end else if (run_length < cut_words(run_burst) - 1 || run_length > cut_words(run_burst)) begin
            fail($sformatf("lane %0d: burst %0d ended after %0d words, expected %0d or %0d at its MAX_LEN cut",
                           l, run_burst, run_length, cut_words(run_burst) - 1, cut_words(run_burst)));
          end
        end else if (!run_hit && run_length != burst_count[run_burst][l]) begin
          fail($sformatf("lane %0d: burst %0d ended after %0d words, expected %0d", l, run_burst,
                         run_length, burst_count[run_burst][l]));
        end
        in_run = 1'b0;
      end
    end

    // bursts still owed at the end of the run
    task automatic finish_check();
      longint first_assert;
      int     listed;
      if (in_run) begin
        fail($sformatf("lane %0d: burst %0d still running at the end", l, run_burst));
      end
      while (next_burst < burst_total) begin
        if (burst_count[next_burst][l] != 0 && !burst_hit(next_burst, first_assert)) begin
          fail($sformatf("lane %0d: burst %0d (start word %0d) gave no output", l, next_burst,
                         burst_start[next_burst]));
        end
        next_burst++;
      end
      listed = (burst_total > 0) ? burst_offset[burst_total-1][l] + burst_count[burst_total-1][l] : 0;
      if (listed != expected_total) begin
        fail($sformatf("lane %0d: expect%0d.hex has %0d words, case.txt counts %0d", l, l,
                       expected_total, listed));
      end
    endtask
  end

  // lanes in step, apart from held lanes
  always @(posedge core_clk) begin
    int reference;
    if (checking && !g_lane[0].run_hit && !g_lane[1].run_hit && !g_lane[2].run_hit && !g_lane[3].run_hit) begin
      reference = -1;
      for (int l = 0; l < LANES; l++) begin
        if (cycle >= held_from[l] && cycle <= held_until[l]) begin
          continue;
        end
        if (reference < 0) begin
          reference = l;
        end else if (sym_mask[l] != sym_mask[reference]) begin
          fail($sformatf("lane masks differ: %h %h %h %h", sym_mask[0], sym_mask[1], sym_mask[2],
                         sym_mask[3]));
        end
      end
    end
  end

  // symbols stop in a core reset
  longint core_reset_started = 0;

  always @(posedge core_clk) begin
    if (checking && core_in_reset && cycle >= core_reset_started + 3) begin
      for (int l = 0; l < LANES; l++) begin
        if (sym_mask[l] != '0) begin
          fail($sformatf("lane %0d: mask nonzero during a core reset", l));
        end
      end
    end
  end

  // descriptor port
  int     desc_next         = 0;
  bit     desc_force        = 1'b0;
  bit     desc_rewind       = 1'b0;
  longint desc_rewind_cycle = 0;

  // A descriptor with an exact lead goes on the port so that its handshake falls in the clock in
  // which tstamp is 16A less that lead, and it must be taken there.
  always @(posedge core_clk) begin
    longint ahead;
    longint now;
    int     next;
    now = cycle - tstamp_zero_cycle;

    if (checking && !core_rst_n && desc_ready) begin
      fail("desc_ready is high while core_rst_n is low");
    end

    if (desc_valid && desc_ready) begin
      desc_next  <= desc_next + 1;
      desc_valid <= 1'b0;
    end else if (desc_valid && desc_exact[desc_next]) begin
      fail($sformatf("descriptor %0d was not taken in the clock of its lead (tstamp %0d)", desc_next,
                     now));
    end else if (desc_rewind) begin
      // Descriptors taken before a core reset are gone with the queue, so every burst that starts
      // after the reset gets its descriptor again, timed by the new tstamp.
      next = 0;
      while (next < part_end_burst() && raw_cycle(burst_start[next]) < desc_rewind_cycle) begin
        next++;
      end
      desc_next   <= next;
      desc_rewind <= 1'b0;
      if (desc_valid && next < part_end_burst()) begin
        desc_data <= {burst_onu[next], arrival(burst_start[next])};
      end else begin
        desc_valid <= 1'b0;
      end
    end else if (stream_go && !desc_valid && desc_next < part_end_burst() && desc_exact[desc_next]) begin
      if (now + 1 == handshake_tstamp(desc_next)) begin
        desc_valid <= 1'b1;
        desc_data  <= {burst_onu[desc_next], arrival(burst_start[desc_next])};
      end else if (now + 1 > handshake_tstamp(desc_next)) begin
        fail($sformatf("descriptor %0d is due at tstamp %0d, which has passed", desc_next,
                       handshake_tstamp(desc_next)));
      end
    end else if (stream_go && !desc_valid && desc_next < part_end_burst()) begin
      ahead = raw_cycle(burst_start[desc_next]) - cycle;
      if (ahead <= DESC_LEAD || desc_force && ahead <= DESC_LEAD_MAX) begin
        desc_valid <= 1'b1;
        desc_data  <= {burst_onu[desc_next], arrival(burst_start[desc_next])};
      end
    end
  end

  // register ring receiver
  bit         ring_waiting  = 1'b0;
  bit         ring_answered = 1'b0;
  logic [7:0] ring_response [3];
  int         ring_position = 0;
  logic [7:0] ring_frame [3];

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_position = 0;
    end else if (ring_out_valid) begin
      ring_frame[ring_position] = ring_out_data;
      if (ring_position == 2) begin
        ring_position = 0;
        if (!ring_waiting) begin
          fail($sformatf("ring frame %h %h %h with no access outstanding", ring_frame[0], ring_frame[1],
                         ring_frame[2]));
        end
        ring_response = ring_frame;
        ring_answered = 1'b1;
      end else begin
        ring_position++;
      end
    end else if (ring_position != 0) begin
      fail($sformatf("ring frame broken after %0d bytes", ring_position));
    end
  end

  // register ring master
  bit     ring_busy          = 1'b0;
  bit     ring_abort         = 1'b0;
  longint access_taken_cycle = -1;

  // One access: the request frame, then the response frame. A ring reset abandons the access.
  // An access of the case's ring program notes the clock in which the top's node takes its last byte.
  task automatic ring_access(input int node, input logic write, input logic [7:0] addr,
                             input logic [7:0] data, output logic [7:0] answer, output bit done,
                             input int program_index = -1);
    logic [7:0] request [3];
    int         waited;
    request[0] = {1'b0, write, 3'b000, 3'(node)};
    request[1] = addr;
    request[2] = data;
    done       = 1'b0;
    answer     = '0;

    ring_answered = 1'b0;
    ring_waiting  = 1'b1;
    // Bytes change 1 ns after the ring clock edge, clear of the sampling edge.
    for (int i = 0; i < 3; i++) begin
      @(posedge ring_clk);
      #1.0;
      if (ring_abort) begin
        break;
      end
      ring_in_valid = 1'b1;
      ring_in_data  = request[i];
    end
    @(posedge ring_clk);
    if (!ring_abort) begin
      access_taken_cycle = cycle;
    end
    if (program_index >= 0 && !ring_abort) begin
      ring_taken_cycle[program_index] = cycle;
    end
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    waited = 0;
    while (!ring_answered && !ring_abort) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("ring access to node %0d address %h got no response", node, addr));
      end
    end
    ring_waiting = 1'b0;
    if (ring_answered) begin
      if (ring_response[0] != {1'b1, write, 3'b000, 3'(node)} || ring_response[1] != addr) begin
        fail($sformatf("ring response %h %h %h to request %h %h %h", ring_response[0], ring_response[1],
                       ring_response[2], request[0], request[1], request[2]));
      end
      answer = ring_response[2];
      done   = 1'b1;
    end
  endtask

  // An access lost to a ring reset is repeated once the reset is over.
  task automatic ring_checked(input int node, input logic write, input logic [7:0] addr,
                              input logic [7:0] data, input logic [7:0] expect_data, input bit check,
                              input int program_index = -1);
    logic [7:0] answer;
    bit         done;
    done = 1'b0;
    while (!done) begin
      wait (!ring_busy && !ring_in_reset);
      ring_busy = 1'b1;
      ring_access(node, write, addr, data, answer, done, program_index);
      ring_busy = 1'b0;
    end
    if (check && answer != expect_data) begin
      fail($sformatf("ring %s of node %0d address %h returned %h, expected %h", write ? "write" : "read",
                     node, addr, answer, expect_data));
    end
  endtask

  // ring accesses of the case
  int ring_finished = 0;

  initial begin
    wait (stream_go);
    for (int i = 0; i < ring_total; i++) begin
      while (g_lane[0].word_index < ring_word[i]) begin
        @(posedge core_clk);
      end
      ring_checked(ring_node[i], ring_write[i], ring_addr[i], ring_data[i], ring_expect[i], ring_check[i],
                   i);
      ring_finished++;
    end
  end

  // reset releases at a random point of the clock cycle
  task automatic release_core();
    #(random_fraction() * period_ns);
    core_rst_n        = 1'b1;
    tstamp_zero_cycle = cycle + 3;
  endtask

  task automatic release_adc(input int lane, input real offset);
    #(offset * period_ns);
    adc_rst_n[lane] = 1'b1;
  endtask

  task automatic release_ring();
    #(random_fraction() * 10.0);
    ring_rst_n = 1'b1;
    repeat (RING_SETTLE) @(posedge ring_clk);
  endtask

  // The reset starts in the clock in which a descriptor is first put on the port, so a ready
  // that only comes from a register would take it. With no new descriptor due, the last one is
  // offered again, since the queue loses it in the reset anyway.
  task automatic start_core_reset(input int e);
    longint ahead;
    #(0.1 * period_ns);
    ahead = (desc_next < part_end_burst()) ? raw_cycle(burst_start[desc_next]) - cycle : 0;
    if (!desc_valid && desc_next > 0 && (desc_next >= part_end_burst() || ahead > DESC_LEAD_MAX)) begin
      desc_next = desc_next - 1;
    end
    desc_force = 1'b1;
    forever begin
      @(posedge core_clk);
      #(0.1 * period_ns);
      ahead = (desc_next < part_end_burst()) ? raw_cycle(burst_start[desc_next]) - cycle : 0;
      if (desc_valid || desc_next >= part_end_burst() || ahead > DESC_LEAD_MAX) begin
        break;
      end
    end
    if (!desc_valid) begin
      $display("note: no descriptor on the port when core reset %0d starts", e);
    end
    assert_core_reset(e);
  endtask

  task automatic assert_core_reset(input int e);
    core_rst_n             = 1'b0;
    core_in_reset          = 1'b1;
    core_reset_started     = cycle;
    reset_assert_cycle[e]  = cycle;
    reset_release_cycle[e] = cycle + 64;
    reset_hits_bursts[e]   = 1'b1;
    resets_done            = e + 1;
  endtask

  task automatic end_core_reset(input int e);
    int waited;
    reset_release_cycle[e]  = cycle;
    core_in_reset           = 1'b0;
    bursts_seen_since_reset = 0;
    desc_rewind_cycle       = reset_assert_cycle[e];
    desc_rewind             = 1'b1;
    desc_force              = 1'b0;

    // the waiting descriptor goes in once the reset synchronizer has let go
    waited = 0;
    @(posedge core_clk);
    while (desc_valid && waited < 8) begin
      @(posedge core_clk);
      waited++;
    end
    if (desc_valid) begin
      fail("the descriptor waiting through a core reset was not taken within 8 clocks of its end");
    end
  endtask

  // A ring access starts in the first ring clock after a core reset that the ring is free, and
  // must find LANE_THR at its reset value.
  localparam logic [7:0] LANE_THR_RESET = 8'h14;

  task automatic core_reset_event(input int e);
    start_core_reset(e);
    repeat (CORE_RESET_CLOCKS) @(posedge core_clk);
    release_core();
    fork
      ring_checked(0, 1'b0, 8'h01, 8'h00, LANE_THR_RESET, 1'b1);
    join_none
    end_core_reset(e);
  endtask

  // A lane register is written, then read so that each core reset lands in another ring clock of
  // the read, seven clocks on per reset and five per seed. The ring side is not reset, so the read
  // must be answered, with the written value or the reset value 0.
  localparam int RING_READ_CLOCKS = 20;

  int core_resets = 0;

  function automatic int ring_lead_words(input int k);
    return int'(real'(k % RING_READ_CLOCKS) * 10.0 / period_ns);
  endfunction

  task automatic ring_read_across_reset(input int e, input int k);
    logic [7:0] marker;
    logic [7:0] answer;
    bit         done;
    int         node;
    node   = 1 + k % 4;
    marker = 8'(8'hA0 + k % RING_READ_CLOCKS);

    while (g_lane[0].word_index < reset_word[e] - ring_lead_words(k) - 200) begin
      @(posedge core_clk);
    end
    ring_checked(node, 1'b1, 8'h03, marker, marker, 1'b1);

    while (g_lane[0].word_index < reset_word[e] - ring_lead_words(k)) begin
      @(posedge core_clk);
    end
    wait (!ring_busy && !ring_in_reset);
    ring_busy = 1'b1;
    ring_access(node, 1'b0, 8'h03, 8'h00, answer, done);
    ring_busy = 1'b0;
    if (!done || answer != marker && answer != 8'h00) begin
      fail($sformatf("lane %0d register 03 read across core reset %0d gave %h (written %h)", node - 1,
                     e, answer, marker));
    end
  endtask

  // Converter resets sweep their release through the core clock cycle, a quarter per event.
  int adc_resets = 0;

  // Waits until a random point inside core clock target, clear of both edges.
  task automatic fall_in_cycle(input longint target, input string what);
    do begin
      @(posedge core_clk);
      #(0.1 * period_ns);
    end while (cycle < target);
    if (cycle != target) begin
      fail($sformatf("%s is due in cycle %0d, which has passed", what, target));
    end
    #(random_fraction() * 0.8 * period_ns);
  endtask

  // A timed reset falls inside the given clock after its burst's first output word, clear of both
  // core edges, so the words that the lane loses are known to the clock and the burst is checked
  // in full on every lane.
  task automatic fall_in_clock(input int e);
    int     burst;
    longint target;
    burst = reset_burst[e];
    while (burst_output_cycle[burst] < 0) begin
      @(posedge core_clk);
    end
    target = burst_output_cycle[burst] + longint'(reset_clocks[e]);
    fall_in_cycle(target, $sformatf("converter reset %0d", e));
  endtask

  task automatic adc_reset_event(input int e, input int lane);
    bit     timed;
    longint burst_end;
    timed = reset_burst[e] >= 0;
    if (timed) begin
      fall_in_clock(e);
    end else begin
      @(posedge adc_clk[lane]);
      #(random_fraction() * period_ns);
    end
    adc_rst_n[lane]        = 1'b0;
    reset_assert_cycle[e]  = cycle;
    reset_release_cycle[e] = cycle + 64;
    reset_hits_bursts[e]   = !timed;
    resets_done            = e + 1;
    held_from[lane]        = cycle + (timed ? HOLD_MASK_CLOCKS : HOLD_LATENCY);
    held_until[lane]       = cycle + 64 + RESET_REACH;
    repeat (ADC_RESET_CLOCKS) @(posedge adc_clk[lane]);
    release_adc(lane, real'(adc_resets % 4) * 0.25 + random_fraction() * 0.25);
    reset_release_cycle[e] = cycle;
    held_until[lane]       = cycle + RESET_REACH;

    // the lane stays held while its burst's replay goes on in the other lanes
    if (timed) begin
      burst_end = burst_output_cycle[reset_burst[e]] + longint'(burst_length(reset_burst[e]));
      if (held_until[lane] < burst_end) begin
        held_until[lane] = burst_end;
      end
    end
    adc_resets++;
  endtask

  // The k-th ring reset of a run lands k ring clocks into an access, so a sweep of resets covers
  // every step of the frames and the handshake. The first access after the reset must be answered,
  // and the register then holds its old or its new value.
  int ring_resets = 0;

  task automatic ring_reset_event(input int e);
    logic [7:0] answer;
    logic [7:0] written;
    logic [7:0] previous;
    bit         done;
    int         node;
    node    = 1 + ring_resets % 4;
    written = 8'(8'h50 + ring_resets);

    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_access(node, 1'b0, 8'h03, 8'h00, previous, done);
    fork
      ring_access(node, 1'b1, 8'h03, written, answer, done);
      begin
        repeat (ring_resets) @(posedge ring_clk);
        #(1.0 + random_fraction() * 8.0);
        ring_rst_n            = 1'b0;
        ring_in_reset         = 1'b1;
        ring_abort            = 1'b1;
        reset_assert_cycle[e] = cycle;
        reset_hits_bursts[e]  = 1'b0;
        resets_done           = e + 1;
      end
    join
    repeat (RING_RESET_CLOCKS) @(posedge ring_clk);
    repeat (CORE_RESET_CLOCKS) @(posedge core_clk);
    release_ring();
    reset_release_cycle[e] = cycle;
    ring_abort             = 1'b0;
    ring_in_reset          = 1'b0;

    ring_access(node, 1'b0, 8'h03, 8'h00, answer, done);
    ring_busy = 1'b0;
    if (!done) begin
      fail($sformatf("the first ring access after ring reset %0d was lost", ring_resets));
    end
    if (answer != written && answer != previous) begin
      fail($sformatf("lane %0d register 03 reads %h after a ring reset in its write of %h (was %h)",
                     node - 1, answer, written, previous));
    end
    ring_resets++;
  endtask

  task automatic all_reset_event(input int e);
    start_core_reset(e);
    adc_rst_n     = '0;
    ring_rst_n    = 1'b0;
    ring_in_reset = 1'b1;
    ring_abort    = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      held_from[l]  = cycle + HOLD_LATENCY;
      held_until[l] = cycle + 64 + RESET_REACH;
    end
    repeat (RING_RESET_CLOCKS) @(posedge ring_clk);
    fork
      begin
        release_core();
        end_core_reset(e);
      end
      release_adc(0, random_fraction());
      release_adc(1, random_fraction());
      release_adc(2, random_fraction());
      release_adc(3, random_fraction());
      begin
        release_ring();
        ring_abort    = 1'b0;
        ring_in_reset = 1'b0;
        fork
          ring_checked(0, 1'b0, 8'h01, 8'h00, LANE_THR_RESET, 1'b1);
        join_none
      end
    join
  endtask

  // A table reset lands in a table access. The bench writes 0x01 to TBL_CMD, which starts an entry
  // write, and core_rst_n falls inside the given core clock after the ring edge at which the top's
  // node takes the write's last byte, clear of both core edges. The node strobes the write four core
  // edges after that ring edge and keeps TBL_CMD's busy bit set until the table access has ended, so
  // a sweep of these resets over the clocks from before the strobe to after the acknowledge also
  // resets the core while the busy bit is set. The ring side is not reset, so the write must be
  // answered with 0x00, the access being carried out again after the release where the reset cut
  // it, and node 0 must then answer a read of LANE_THR with its reset value. No descriptor may be
  // left to send, since the reset does not wait for one on the port.
  localparam logic [7:0] TBL_CMD_ADDR = 8'h55;

  task automatic table_reset_event(input int e);
    logic [7:0] answer;
    bit         done;
    longint     target;
    if (desc_next < part_end_burst() || desc_valid) begin
      fail("a table reset comes before the case's last descriptor has been sent");
    end
    if (reset_clocks[e] < 1) begin
      fail("a table reset falls in the 1st core clock after the ring edge or later");
    end
    wait (!ring_busy && !ring_in_reset);
    ring_busy          = 1'b1;
    access_taken_cycle = -1;
    fork
      ring_access(0, 1'b1, TBL_CMD_ADDR, 8'h01, answer, done);
      begin
        wait (access_taken_cycle >= 0);
        target = access_taken_cycle + longint'(reset_clocks[e]);
        fall_in_cycle(target, $sformatf("table reset %0d", e));
        assert_core_reset(e);
        repeat (CORE_RESET_CLOCKS) @(posedge core_clk);
        release_core();
        end_core_reset(e);
      end
    join
    ring_busy = 1'b0;
    if (!done) begin
      fail($sformatf("the TBL_CMD write of table reset %0d got no response", e));
    end
    if (answer != 8'h00) begin
      fail($sformatf("the TBL_CMD write of table reset %0d was answered with %h, expected 00", e, answer));
    end
    ring_checked(0, 1'b0, 8'h01, 8'h00, LANE_THR_RESET, 1'b1);
  endtask

  // reset schedule of the case
  int resets_finished = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      held_from[l]  = 0;
      held_until[l] = -1;
    end
    wait (stream_go);
    for (int e = 0; e < reset_total; e++) begin
      if (reset_kind[e] == "core") begin
        fork
          automatic int event_index = e;
          automatic int sweep       = 7 * core_resets + 5 * (seed - 1);
          ring_read_across_reset(event_index, sweep);
        join_none
        core_resets++;
      end
      while (g_lane[0].word_index < reset_word[e]) begin
        @(posedge core_clk);
      end
      case (reset_kind[e])
        "core":  core_reset_event(e);
        "adc0":  adc_reset_event(e, 0);
        "adc1":  adc_reset_event(e, 1);
        "adc2":  adc_reset_event(e, 2);
        "adc3":  adc_reset_event(e, 3);
        "ring":  ring_reset_event(e);
        "table": table_reset_event(e);
        "all":   all_reset_event(e);
        default: fail({"unknown reset kind ", reset_kind[e]});
      endcase
      resets_finished++;
    end
  end

  // watchdog
  initial begin
    wait (case_ready);
    #(real'(case_words + 20000 + PART_CLOCKS * (part_total - 1)) * period_ns);
    fail("watchdog: the run did not finish");
  end

  // release of every domain after a power-on reset
  task automatic release_all();
    repeat (RING_RESET_CLOCKS + 1) @(posedge ring_clk);
    fork
      release_core();
      release_adc(0, random_fraction());
      release_adc(1, random_fraction());
      release_adc(2, random_fraction());
      release_adc(3, random_fraction());
      release_ring();
    join
    core_in_reset = 1'b0;
    ring_in_reset = 1'b0;
  endtask

  // power-on reset of every domain
  // This stays out of the main sequence, whose long body Verilator splits into functions, and a
  // fork-join split that way loses its join.
  bit power_on_done = 1'b0;

  initial begin
    wait (case_ready);
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    release_all();
    power_on_done = 1'b1;
  end

  // Between the cases of a run every domain is reset again as at power-on.
  bit restart_request = 1'b0;

  initial begin
    forever begin
      wait (restart_request);
      core_rst_n              = 1'b0;
      adc_rst_n               = '0;
      ring_rst_n              = 1'b0;
      core_in_reset           = 1'b1;
      ring_in_reset           = 1'b1;
      core_reset_started      = cycle;
      bursts_seen_since_reset = 0;
      repeat (8) @(posedge core_clk);
      release_all();
      restart_request = 1'b0;
    end
  end

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.96;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) begin
      random_state = 1;
    end
    split_cases();
    for (int p = 0; p < part_total; p++) begin
      read_case(p);
      read_descriptors(p);
    end
    case_ready = 1'b1;
    wait (power_on_done);

    for (int p = 0; p < part_total; p++) begin
      if (p > 0) begin
        restart_request = 1'b1;
        wait (!restart_request);
      end

      // converter streams
      repeat (8) @(posedge core_clk);
      stream_start_cycle = cycle - part_word[p];
      stream_part        = p;
      stream_go          = 1'b1;

      // run to the end of the case's streams
      while (g_lane[0].word_index < part_word[p + 1] || resets_finished < part_reset[p + 1]
             || ring_finished < part_ring[p + 1]) begin
        @(posedge core_clk);
      end
      repeat (DRAIN_CLOCKS) @(posedge core_clk);

      // forwarded bursts since the last core reset
      ring_checked(0, 1'b0, 8'h12, 8'h00, 8'(bursts_seen_since_reset), 1'b1);
      if (p + 1 < part_total && desc_next < part_burst[p + 1]) begin
        fail($sformatf("only %0d of %0d descriptors were sent by the end of %s", desc_next,
                       part_burst[p + 1], part_dir[p]));
      end
    end

    g_lane[0].finish_check();
    g_lane[1].finish_check();
    g_lane[2].finish_check();
    g_lane[3].finish_check();
    if (desc_next < burst_total) begin
      fail($sformatf("only %0d of %0d descriptors were sent", desc_next, burst_total));
    end

    for (int i = 0; i < burst_total; i++) begin
      longint first_assert;
      if (burst_length(i) > 0 && burst_hit(i, first_assert)) begin
        $display("note: burst %0d was checked only up to the reset in cycle %0d", i, first_assert);
      end
    end

    $display("FIGURE cycles %0d", cycle);
    if (clocks_counted > 0) begin
      $display("FIGURE lane_symbols_per_kclock %0d",
               (symbols_counted * 1000 + clocks_counted / 2) / clocks_counted);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
