// TSU top-level testbench

module tsu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 6;
  localparam int LANES = 4;
  localparam int MAX_TILES = 16;
  localparam int CASE_WORDS = 8192;
  localparam int SLOT_WORDS = 8;
  localparam int TILE_WORDS = 2 + 8 * SLOTS;
  localparam int QUEUE_DEPTH = 64;
  localparam int MAX_ERRORS = 20;
  localparam int MIN_READ_LATENCY = 5;
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_PHASE = 1.37;

  // Read expectation kinds
  localparam logic [1:0] READ_SHADOW = 2'd0;
  localparam logic [1:0] READ_EXACT = 2'd1;
  localparam logic [1:0] READ_ANY = 2'd2;

  // Run options
  string test_name;
  string case_path;
  real period_ns = 1.2195;
  real core_reset_ns = 30.0;
  real preset_ns = 20.0;
  int seed = 1;
  int errors = 0;

  // Misses that are counted but not printed, so that they do not stop the run
  int quiet_errors = 0;
  int max_read_latency = 64;
  logic exact_latency = 1'b0;
  int verbose = 0;
  longint watchdog_ns = 400000;

  // Ports
  logic                  clk_core = 1'b0;
  logic                  pclk = 1'b0;
  logic                  core_rst_n = 1'b1;
  logic                  presetn = 1'b1;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [11:0]           apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;
  logic [3:0]            apb_pstrb = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  cmd_valid = 1'b0;
  logic [47:0]           cmd_data = '0;
  logic                  cmd_ready;
  logic                  done_valid;
  logic [15:0]           done_data;
  logic                  done_ready = 1'b0;
  logic [3:0]            arr_wr_valid;
  logic [43:0]           arr_wr_addr;
  logic [255:0]          arr_wr_data;
  logic [3:0]            arr_wr_ready;
  logic [3:0]            arr_rd_valid;
  logic [43:0]           arr_rd_addr;
  logic [3:0]            arr_rd_ready;
  logic [3:0]            arr_rd_rvalid;
  logic [255:0]          arr_rd_rdata;
  logic [SLOTS-1:0]      as_valid;
  logic [32*SLOTS-1:0]   as_addr;
  logic [SLOTS-1:0]      as_ready = '0;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [16:0]           scan_in = '0;
  logic [16:0]           scan_out;

  tsu dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .done_valid  (done_valid),
    .done_data   (done_data),
    .done_ready  (done_ready),
    .arr_wr_valid(arr_wr_valid),
    .arr_wr_addr (arr_wr_addr),
    .arr_wr_data (arr_wr_data),
    .arr_wr_ready(arr_wr_ready),
    .arr_rd_valid(arr_rd_valid),
    .arr_rd_addr (arr_rd_addr),
    .arr_rd_ready(arr_rd_ready),
    .arr_rd_rvalid(arr_rd_rvalid),
    .arr_rd_rdata(arr_rd_rdata),
    .as_valid    (as_valid),
    .as_addr     (as_addr),
    .as_ready    (as_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------
  // Clocks

  initial begin : core_clock
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Start pclk off any multiple of the core period
  initial begin : apb_clock
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  int cycle = 0;
  int pcycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // ---------------------------------------------------------------------
  // Errors and the end of a run

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors - quiet_errors >= MAX_ERRORS) begin
      $display("bench: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("bench: %s passed at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("bench: %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Case file

  logic [31:0] image [CASE_WORDS];
  int programs = 0;
  int prog_off = 0;
  int prog_writes = 0;
  int prog_tiles = 0;
  int layers = 1;

  task automatic load_case();
    for (int n = 0; n < CASE_WORDS; n++) image[n] = '0;
    $readmemh(case_path, image);
    if (image[0] !== 32'h54535543) begin
      fail($sformatf("case file %s missing or not a case file", case_path));
      finish_run();
    end
    programs = image[1];
    $display("bench: case %s holds %0d groups", case_path, programs);
  endtask

  // Select a group of the case file
  task automatic select_program(input int number);
    if (number >= programs) begin
      fail($sformatf("case file has no group %0d", number));
      finish_run();
    end
    prog_off = image[2 + number];
    if (image[prog_off] !== 32'h50524F47) begin
      fail($sformatf("group %0d has no header", number));
      finish_run();
    end
    prog_writes = image[prog_off + 1];
    prog_tiles = image[prog_off + 2];
    if (prog_tiles > MAX_TILES) begin
      fail("group has too many tiles");
      finish_run();
    end
  endtask

  function automatic logic [31:0] slot_param(input int s, input int k);
    return image[prog_off + 5 + s * SLOT_WORDS + k];
  endfunction

  function automatic int write_base();
    return prog_off + 5 + SLOTS * SLOT_WORDS;
  endfunction

  function automatic logic [31:0] tile_word(input int t, input int k);
    return image[write_base() + 2 * prog_writes + t * TILE_WORDS + k];
  endfunction

  function automatic logic [47:0] tile_command(input int t);
    return {tile_word(t, 1)[15:0], tile_word(t, 0)};
  endfunction

  function automatic logic [31:0] slot_field(input int t, input int s, input int k);
    return tile_word(t, 2 + 4 * s + k);
  endfunction

  function automatic logic [31:0] ring_field(input int t, input int r, input int k);
    return tile_word(t, 2 + 4 * SLOTS + 4 * r + k);
  endfunction

  // Image frame that the array works on. A core reset can start a new one, so that words left in
  // the caches from before the reset differ from those that the new frame saves.
  int frame = 0;

  // Data that the array writes for one pixel, as the model defines it for frame 0
  function automatic logic [63:0] word_data(input int slot, input int x, input int y);
    logic [63:0] value;
    logic [3:0] slot_bits;
    logic [19:0] x_bits;
    logic [19:0] y_bits;
    slot_bits = slot[3:0];
    x_bits = x[19:0];
    y_bits = y[19:0];
    value = {20'(frame), slot_bits, x_bits, y_bits};
    value = value * 64'h9E3779B97F4A7C15;
    return value ^ (value >> 29);
  endfunction

  // ---------------------------------------------------------------------
  // Reset state seen at the clock edges

  logic checking = 1'b0;
  logic core_abort = 1'b0;
  int core_high = 0;
  int p_high = 0;
  logic [1:0] core_pin_at_pclk = 2'b11;
  real core_fall_ns = -1.0;
  real core_rise_ns = -1.0;
  int core_resets = 0;

  always @(posedge clk_core) core_high <= core_rst_n ? core_high + 1 : 0;

  always @(posedge pclk) begin
    p_high <= presetn ? p_high + 1 : 0;
    core_pin_at_pclk <= {core_pin_at_pclk[0], core_rst_n};
  end

  // ---------------------------------------------------------------------
  // Lane drivers

  logic        wr_valid [LANES];
  logic [10:0] wr_addr [LANES];
  logic [63:0] wr_data [LANES];
  logic        rd_valid [LANES];
  logic [10:0] rd_addr [LANES];
  logic [1:0]  rd_mode [LANES];
  logic [63:0] rd_expect [LANES];
  logic        wr_claim [LANES];
  logic        rd_claim [LANES];

  // Ordering rule that a read checks, the cycle from which its expected data counts, and its pixel
  int          rd_rule [LANES];
  int          rd_since [LANES];
  int          rd_x [LANES];
  int          rd_y [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arr_wr_valid[l] = wr_valid[l];
      arr_wr_addr[11*l +: 11] = wr_addr[l];
      arr_wr_data[64*l +: 64] = wr_data[l];
      arr_rd_valid[l] = rd_valid[l];
      arr_rd_addr[11*l +: 11] = rd_addr[l];
    end
  end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      wr_valid[l] = 1'b0;
      wr_addr[l] = '0;
      wr_data[l] = '0;
      rd_valid[l] = 1'b0;
      rd_addr[l] = '0;
      rd_mode[l] = READ_ANY;
      rd_expect[l] = '0;
      wr_claim[l] = 1'b0;
      rd_claim[l] = 1'b0;
      rd_rule[l] = 0;
      rd_since[l] = -1;
      rd_x[l] = -1;
      rd_y[l] = -1;
    end
  end

  // ---------------------------------------------------------------------
  // Shadow of the ring buffers and the per-lane read scoreboard

  logic [63:0] shadow [SLOTS*128];
  logic        shadow_known [SLOTS*128];
  logic        slot_err_model = 1'b0;
  int          slot_err_cycle = -1000;

  typedef struct {
    int          accepted;
    logic [1:0]  mode;
    logic [63:0] expected;
    logic        has_alt;
    logic [63:0] alt;
    logic [3:0]  slot;
    logic [6:0]  word;
    int          rule;
    int          since;
    int          x;
    int          y;
  } read_t;

  read_t rq [LANES][QUEUE_DEPTH];
  int rq_head [LANES];
  int rq_tail [LANES];
  int rd_accepted [LANES];
  int rd_returned [LANES];
  int wr_accepted [LANES];
  int read_latency_max = 0;
  int reads_checked = 0;
  int reads_unchecked = 0;
  logic wr_ready_fell [LANES];
  logic rd_ready_fell [LANES];

  task automatic forget_shadow();
    for (int n = 0; n < SLOTS * 128; n++) shadow_known[n] = 1'b0;
  endtask

  task automatic flush_lanes();
    for (int l = 0; l < LANES; l++) begin
      rq_head[l] = 0;
      rq_tail[l] = 0;
      rd_accepted[l] = 0;
      rd_returned[l] = 0;
      wr_accepted[l] = 0;
    end
  endtask

  initial begin
    forget_shadow();
    flush_lanes();
    for (int l = 0; l < LANES; l++) begin
      wr_ready_fell[l] = 1'b0;
      rd_ready_fell[l] = 1'b0;
    end
  end

  // Later writes to a word that a pending read names may or may not be seen
  task automatic note_later_write(input logic [3:0] slot, input logic [6:0] word, input logic [63:0] data);
    for (int l = 0; l < LANES; l++) begin
      for (int n = rq_head[l]; n != rq_tail[l]; n = (n + 1) % QUEUE_DEPTH) begin
        if (rq[l][n].slot == slot && rq[l][n].word == word && rq[l][n].mode != READ_ANY) begin
          if (!rq[l][n].has_alt) begin
            rq[l][n].has_alt = 1'b1;
            rq[l][n].alt = data;
          end else if (rq[l][n].alt != data) begin
            rq[l][n].mode = READ_ANY;
          end
        end
      end
    end
  endtask

  // Ordering rules that tagged reads check. Reads of other agents take read_rule.
  localparam int RULES = 6;
  localparam int RULE_LINES = 4;
  localparam int RULE_RESTORE_AFTER_COMMAND = 1;
  localparam int RULE_RESTORE_AFTER_ROW = 2;
  localparam int RULE_RESTORE_AFTER_TILE = 3;
  localparam int RULE_PLAIN_WRITE = 4;
  localparam int RULE_RESTORE_AFTER_PLAIN = 5;

  int read_rule = 0;
  int rule_reads [RULES];
  int rule_misses [RULES];

  initial begin
    for (int r = 0; r < RULES; r++) begin
      rule_reads[r] = 0;
      rule_misses[r] = 0;
    end
  end

  function automatic string rule_text(input int rule);
    case (rule)
      RULE_RESTORE_AFTER_COMMAND: return "Rows and halos, Ordering: a restored word read from the edge after its tile's command is accepted returns the restore";
      RULE_RESTORE_AFTER_ROW: return "Ordering: a restore of the next row counts as accepted with the write that completes the row";
      RULE_RESTORE_AFTER_TILE: return "Ordering, Rows and halos: a leading restore of the next tile counts as accepted with the write that completes the tile";
      RULE_PLAIN_WRITE: return "Rows and halos: a plain write accepted while no tile is in flight stays plain, so the tile saves its own row words";
      RULE_RESTORE_AFTER_PLAIN: return "Ordering, Rows and halos: a leading restore counts as accepted with its tile's command, after a plain write to its word queued in or before that edge";
      default: return "Ordering";
    endcase
  endfunction

  function automatic string rule_event(input int rule);
    case (rule)
      RULE_RESTORE_AFTER_COMMAND, RULE_RESTORE_AFTER_PLAIN: return "the command's acceptance";
      RULE_RESTORE_AFTER_ROW: return "the row's completing write";
      RULE_RESTORE_AFTER_TILE: return "the tile's completing write";
      default: return "its event";
    endcase
  endfunction

  // Report the first few misses of each rule in full, and count the rest, which +verbose=1 lists
  task automatic rule_miss(input read_t entry, input int lane, input logic [63:0] data);
    string timing;
    string pixel;
    string message;
    rule_misses[entry.rule]++;
    timing = entry.since >= 0 ? $sformatf(", %0d cycles after %s at cycle %0d", entry.accepted - entry.since,
                                          rule_event(entry.rule), entry.since) : "";
    pixel = entry.x >= 0 ? $sformatf(" (x %0d y %0d)", entry.x, entry.y) : "";
    message = $sformatf("%s: ring %0d word %0d lane %0d, read accepted at cycle %0d%s, expected %016h%s, got %016h",
                        rule_text(entry.rule), entry.slot, entry.word, lane, entry.accepted, timing, entry.expected,
                        pixel, data);
    if (rule_misses[entry.rule] <= RULE_LINES) begin
      fail(message);
    end else begin
      errors++;
      quiet_errors++;
      if (verbose > 0) $display("  also: %s", message);
    end
  endtask

  // Close a rule's count with one line for the misses not shown
  task automatic report_rule(input int rule, input string what);
    $display("bench: %s, %0d reads checked so far, %0d return other data", what, rule_reads[rule], rule_misses[rule]);
    if (rule_misses[rule] > RULE_LINES) begin
      fail($sformatf("%s: %0d more reads return other data", rule_text(rule), rule_misses[rule] - RULE_LINES));
    end
  endtask

  task automatic monitor_lanes();
    logic [3:0]  slot;
    logic [6:0]  word;
    int          index;
    read_t       entry;
    logic [63:0] data;

    // Writes first, since a read in the same cycle sees them
    for (int l = 0; l < LANES; l++) begin
      if (wr_valid[l] && !arr_wr_ready[l]) wr_ready_fell[l] = 1'b1;
      if (wr_valid[l] && arr_wr_ready[l]) begin
        slot = wr_addr[l][10:7];
        word = wr_addr[l][6:0];
        wr_accepted[l]++;
        if (verbose > 1) $display("trace cycle %0d: lane %0d write slot %0d word %0d data %016h", cycle, l, slot, word, wr_data[l]);
        if (slot >= SLOTS) begin
          slot_err_model = 1'b1;
          slot_err_cycle = cycle;
        end else begin
          index = slot * 128 + word;
          note_later_write(slot, word, wr_data[l]);
          // Same-cycle writes to one word take effect in lane order, so the higher lane's data stays
          shadow[index] = wr_data[l];
          shadow_known[index] = 1'b1;
        end
      end
    end

    // Reads accepted at this edge
    for (int l = 0; l < LANES; l++) begin
      if (rd_valid[l] && !arr_rd_ready[l]) rd_ready_fell[l] = 1'b1;
      if (rd_valid[l] && arr_rd_ready[l]) begin
        slot = rd_addr[l][10:7];
        word = rd_addr[l][6:0];
        if (verbose > 1) $display("trace cycle %0d: lane %0d read slot %0d word %0d", cycle, l, slot, word);
        entry.accepted = cycle;
        entry.slot = slot;
        entry.word = word;
        entry.has_alt = 1'b0;
        entry.alt = '0;
        entry.mode = rd_mode[l];
        entry.expected = rd_expect[l];
        entry.rule = rd_rule[l] != 0 ? rd_rule[l] : read_rule;
        entry.since = rd_rule[l] != 0 ? rd_since[l] : -1;
        entry.x = rd_rule[l] != 0 ? rd_x[l] : -1;
        entry.y = rd_rule[l] != 0 ? rd_y[l] : -1;
        if (slot >= SLOTS) begin
          slot_err_model = 1'b1;
          slot_err_cycle = cycle;
          entry.mode = READ_EXACT;
          entry.expected = '0;
        end else if (entry.mode == READ_SHADOW) begin
          index = slot * 128 + word;
          if (shadow_known[index]) entry.expected = shadow[index];
          else entry.mode = READ_ANY;
        end
        if ((rq_tail[l] + 1) % QUEUE_DEPTH == rq_head[l]) begin
          fail($sformatf("lane %0d has more than %0d reads outstanding", l, QUEUE_DEPTH - 1));
        end else begin
          rq[l][rq_tail[l]] = entry;
          rq_tail[l] = (rq_tail[l] + 1) % QUEUE_DEPTH;
        end
        rd_accepted[l]++;
      end
    end

    // Returns, in order on each lane
    for (int l = 0; l < LANES; l++) begin
      if (arr_rd_rvalid[l]) begin
        data = arr_rd_rdata[64*l +: 64];
        if (rq_head[l] == rq_tail[l]) begin
          fail($sformatf("lane %0d returns read data with no read outstanding", l));
        end else begin
          entry = rq[l][rq_head[l]];
          rq_head[l] = (rq_head[l] + 1) % QUEUE_DEPTH;
          rd_returned[l]++;
          if (cycle - entry.accepted < MIN_READ_LATENCY + 1) begin
            fail($sformatf("lane %0d read of slot %0d word %0d accepted at cycle %0d returns after %0d cycles",
                           l, entry.slot, entry.word, entry.accepted, cycle - entry.accepted - 1));
          end
          if (cycle - entry.accepted > max_read_latency) begin
            fail($sformatf("lane %0d read of slot %0d word %0d accepted at cycle %0d returns after %0d cycles",
                           l, entry.slot, entry.word, entry.accepted, cycle - entry.accepted - 1));
          end
          if (cycle - entry.accepted - 1 > read_latency_max) read_latency_max = cycle - entry.accepted - 1;
          if (exact_latency && cycle - entry.accepted - 1 != MIN_READ_LATENCY) begin
            fail($sformatf("lane %0d read of slot %0d word %0d accepted at cycle %0d returns after %0d cycles with nothing to wait for",
                           l, entry.slot, entry.word, entry.accepted, cycle - entry.accepted - 1));
          end
          if (entry.mode == READ_ANY) begin
            reads_unchecked++;
          end else begin
            reads_checked++;
            if (entry.rule != 0) rule_reads[entry.rule]++;
            if (!(data == entry.expected || (entry.has_alt && data == entry.alt))) begin
              if (entry.rule != 0) rule_miss(entry, l, data);
              else fail($sformatf("lane %0d read of slot %0d word %0d accepted at cycle %0d returns %016h, expected %016h",
                                  l, entry.slot, entry.word, entry.accepted, data, entry.expected));
            end
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Commands, streams and done status

  int cmd_limit = 0;
  int cmd_sent = 0;
  int done_count = 0;
  int cmd_accept_cycle [MAX_TILES];
  real cmd_accept_ns [MAX_TILES];
  int done_cycle [MAX_TILES];
  int ring_done_cycle [MAX_TILES][SLOTS];
  int stream_done_cycle [MAX_TILES][SLOTS];
  int stream_first_seen [MAX_TILES][SLOTS];
  int tile_first_seen [MAX_TILES];

  int st_tile [SLOTS];
  int st_left [SLOTS];
  int st_o [SLOTS];
  int st_y [SLOTS];
  int st_x [SLOTS];
  int st_i [SLOTS];
  logic [31:0] st_hash [SLOTS];
  logic st_hold [SLOTS];
  logic [31:0] st_hold_addr [SLOTS];
  logic st_active [SLOTS];
  int st_last_take [SLOTS];

  logic done_hold = 1'b0;
  logic [15:0] done_hold_data = '0;

  // Throughput figures
  longint issue_addresses = 0;
  longint issue_cycles = 0;
  int cmd_to_addr_max = 0;
  int tile_gap_max = 0;
  longint grant_offered = 0;
  longint grant_accepted = 0;
  logic measuring = 1'b0;

  // Start every stream on the first tile of the selected group
  task automatic clear_tiles();
    cmd_sent = 0;
    done_count = 0;
    done_hold = 1'b0;
    for (int t = 0; t < MAX_TILES; t++) begin
      cmd_accept_cycle[t] = -1;
      done_cycle[t] = -1;
      tile_first_seen[t] = -1;
      for (int s = 0; s < SLOTS; s++) begin
        ring_done_cycle[t][s] = -1;
        stream_done_cycle[t][s] = -1;
        stream_first_seen[t][s] = -1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      st_tile[s] = 0;
      st_hold[s] = 1'b0;
      st_active[s] = 1'b0;
      st_last_take[s] = -1;
      start_stream_tile(s);
    end
  endtask

  task automatic start_stream_tile(input int s);
    logic [31:0] window_x;
    logic [31:0] window_y;
    if (st_tile[s] >= cmd_limit || s >= layers) begin
      st_left[s] = 0;
      return;
    end
    window_x = slot_field(st_tile[s], s, 0);
    window_y = slot_field(st_tile[s], s, 1);
    st_left[s] = slot_field(st_tile[s], s, 2);
    st_o[s] = 0;
    st_y[s] = window_y[15:0];
    st_x[s] = window_x[15:0];
    st_i[s] = 0;
    st_hash[s] = '0;
  endtask

  function automatic logic [31:0] stream_address(input int s);
    logic [31:0] address;
    address = slot_param(s, 0) + st_y[s] * slot_param(s, 3) + st_x[s] * slot_param(s, 2)
              + st_o[s] * slot_param(s, 4) + st_i[s] * slot_param(s, 1);
    return address;
  endfunction

  task automatic advance_stream(input int s);
    logic [31:0] channels;
    logic [31:0] window_x;
    logic [31:0] window_y;
    channels = slot_param(s, 5);
    window_x = slot_field(st_tile[s], s, 0);
    window_y = slot_field(st_tile[s], s, 1);
    if (st_i[s] < channels[7:0]) begin
      st_i[s]++;
    end else begin
      st_i[s] = 0;
      if (st_x[s] < window_x[31:16]) begin
        st_x[s]++;
      end else begin
        st_x[s] = window_x[15:0];
        if (st_y[s] < window_y[31:16]) begin
          st_y[s]++;
        end else begin
          st_y[s] = window_y[15:0];
          st_o[s]++;
        end
      end
    end
  endtask

  function automatic int stream_length(input int t, input int s);
    return slot_field(t, s, 2);
  endfunction

  function automatic int longest_stream(input int t);
    int longest = 0;
    for (int s = 0; s < layers; s++) begin
      if (stream_length(t, s) > longest) longest = stream_length(t, s);
    end
    return longest;
  endfunction

  // Addresses of a tile still to come on one stream, as the port sees them
  function automatic int stream_remaining(input int t, input int s);
    if (st_tile[s] > t) return 0;
    if (st_tile[s] == t) return st_left[s];
    return stream_length(t, s);
  endfunction

  int ready_due = 0;

  // cmd_ready must be high once the rule allows the next tile for a few cycles. The bench takes a
  // tile as waiting until every stream has started it, and as held until its done status is
  // taken, so it also asks that all tiles before the streaming one are done.
  task automatic check_cmd_ready();
    int t;
    logic allowed;
    logic started;
    int fewest;
    t = cmd_sent;
    allowed = t < cmd_limit && core_high >= 3 && done_count >= t - 1;
    if (allowed && t >= 2) begin
      for (int s = 0; s < layers; s++) begin
        if (stream_done_cycle[t-2][s] < 0) allowed = 1'b0;
      end
    end
    if (allowed && t >= 1) begin
      started = 1'b1;
      fewest = 1 << 30;
      for (int s = 0; s < layers; s++) begin
        if (stream_first_seen[t-1][s] < 0) started = 1'b0;
        if (stream_remaining(t - 1, s) < fewest) fewest = stream_remaining(t - 1, s);
      end
      if (!started || fewest > SLOTS) allowed = 1'b0;
    end
    ready_due = allowed ? ready_due + 1 : 0;
    if (ready_due > 4 && !cmd_ready) begin
      fail($sformatf("cmd_ready low although tile %0d may be accepted", t));
      ready_due = 0;
    end
  endtask

  task automatic monitor_commands();
    int t;
    int fewest;
    check_cmd_ready();
    if (!(cmd_valid && cmd_ready)) return;
    t = cmd_sent;
    if (t >= cmd_limit) begin
      fail("a command was accepted beyond the tiles of the run");
      return;
    end
    assert (cmd_data == tile_command(t)) else fail("cmd_data does not match the tile list");

    // At most one tile streams and one waits
    if (t >= 2) begin
      for (int s = 0; s < layers; s++) begin
        if (stream_done_cycle[t-2][s] < 0) begin
          fail($sformatf("tile %0d accepted while stream %0d has not finished tile %0d", t, s, t - 2));
        end
      end
    end
    if (t >= 1) begin
      fewest = 1 << 30;
      for (int s = 0; s < layers; s++) begin
        if (stream_remaining(t - 1, s) < fewest) fewest = stream_remaining(t - 1, s);
      end
      if (fewest > SLOTS + 3) begin
        fail($sformatf("tile %0d accepted while every stream has %0d or more addresses of tile %0d left",
                       t, fewest, t - 1));
      end
    end
    cmd_accept_cycle[t] = cycle;
    cmd_accept_ns[t] = $realtime;
    cmd_sent++;
    ready_due = 0;
  endtask

  task automatic monitor_streams();
    int t;
    logic [31:0] address;
    logic [31:0] expected;
    int gap;
    int bound;
    for (int s = 0; s < SLOTS; s++) begin
      address = as_addr[32*s +: 32];
      if (as_valid[s]) begin
        t = st_tile[s];
        if (s >= layers) begin
          fail($sformatf("stream %0d of an inactive slot is valid", s));
        end else if (t >= cmd_sent) begin
          fail($sformatf("stream %0d issues %08h before tile %0d is accepted", s, address, t));
        end else begin
          if (stream_first_seen[t][s] < 0) stream_first_seen[t][s] = cycle;
          if (tile_first_seen[t] < 0) begin
            tile_first_seen[t] = cycle;
            if (measuring && cycle - 1 - cmd_accept_cycle[t] > cmd_to_addr_max) begin
              cmd_to_addr_max = cycle - 1 - cmd_accept_cycle[t];
            end
          end
          expected = stream_address(s);
          if (st_hold[s] && address != st_hold_addr[s]) begin
            fail($sformatf("stream %0d changes its address from %08h to %08h before it is taken",
                           s, st_hold_addr[s], address));
          end
          assert (address == expected)
          else fail($sformatf("stream %0d tile %0d (o %0d y %0d x %0d i %0d) issues %08h, expected %08h",
                              s, t, st_o[s], st_y[s], st_x[s], st_i[s], address, expected));
          if (as_ready[s]) begin
            st_hold[s] = 1'b0;

            // Gap from the previous tile on this stream
            if (!st_active[s] && t > 0 && st_last_take[s] >= 0) begin
              gap = cycle - st_last_take[s];
              bound = longest_stream(t - 1) + SLOTS + 8;
              if (longest_stream(t) + SLOTS + 8 > bound) bound = longest_stream(t) + SLOTS + 8;
              if (measuring && gap > tile_gap_max) tile_gap_max = gap;
              if (measuring && gap > bound) begin
                fail($sformatf("stream %0d waits %0d cycles between tiles %0d and %0d, bound %0d",
                               s, gap, t - 1, t, bound));
              end
            end
            st_active[s] = 1'b1;
            if (measuring) begin
              issue_addresses++;
              issue_cycles++;
            end
            st_hash[s] = (st_hash[s] * 32'd31) ^ address;
            st_left[s]--;
            advance_stream(s);
            if (st_left[s] == 0) begin
              assert (st_hash[s] == slot_field(t, s, 3))
              else fail($sformatf("stream %0d tile %0d hash %08h, model %08h", s, t, st_hash[s],
                                  slot_field(t, s, 3)));
              stream_done_cycle[t][s] = cycle;
              st_last_take[s] = cycle;
              st_active[s] = 1'b0;
              st_tile[s]++;
              start_stream_tile(s);
            end
          end else begin
            st_hold[s] = 1'b1;
            st_hold_addr[s] = address;
          end
        end
      end else begin
        if (st_hold[s]) fail($sformatf("stream %0d drops as_valid before its address is taken", s));
        st_hold[s] = 1'b0;
        if (measuring && st_active[s] && as_ready[s]) issue_cycles++;
      end
    end
  endtask

  task automatic monitor_done();
    int t;
    logic [15:0] expected;
    if (!done_valid) begin
      if (done_hold) fail("done_valid drops before the status is taken");
      done_hold = 1'b0;
      return;
    end
    t = done_count;
    if (t >= cmd_sent) begin
      fail($sformatf("done status %04h with no tile in flight", done_data));
      done_hold = 1'b0;
      return;
    end
    expected = {8'h00, tile_command(t)[47:40]};
    assert (done_data == expected)
    else fail($sformatf("done status %04h for tile %0d, expected %04h", done_data, t, expected));
    if (done_hold && done_data != done_hold_data) fail("done_data changes before it is taken");
    for (int s = 0; s < layers; s++) begin
      if (stream_done_cycle[t][s] < 0 || stream_done_cycle[t][s] >= cycle) begin
        fail($sformatf("tile %0d done before stream %0d has issued its last address", t, s));
      end
    end
    for (int r = 0; r < layers - 1; r++) begin
      if (ring_done_cycle[t][r] < 0 || ring_done_cycle[t][r] >= cycle) begin
        fail($sformatf("tile %0d done before ring %0d has its last row", t, r));
      end
    end
    if (done_ready) begin
      done_cycle[t] = cycle;
      done_count++;
      done_hold = 1'b0;
    end else begin
      done_hold = 1'b1;
      done_hold_data = done_data;
    end
  endtask

  // Every ring port that one lane offers to must take the transfer in its cycle, when grant_check is set
  logic grant_check = 1'b0;
  int   grant_misses = 0;
  int   grant_write_misses = 0;
  int   row_end_edge [SLOTS];

  initial begin
    for (int s = 0; s < SLOTS; s++) row_end_edge[s] = -1;
  end

  task automatic grant_miss(input int s, input int lane, input string kind, input logic [6:0] word);
    string command;
    grant_misses++;
    if (grant_misses > RULE_LINES) begin
      errors++;
      quiet_errors++;
      return;
    end
    command = cmd_sent > 0 ? $sformatf(" and %0d after tile %0d's command", cycle - cmd_accept_cycle[cmd_sent - 1], cmd_sent - 1)
                           : "";
    fail($sformatf("Throughput figures: ring %0d refuses the %s of word %0d on lane %0d, the ring's only %s lane, at cycle %0d (%0d cycles after the ring's last row-completing write%s), expected arr_%s_ready 1, got 0",
                   s, kind, word, lane, kind, cycle, cycle - row_end_edge[s], command, kind == "write" ? "wr" : "rd"));
  endtask

  // Print ring_grant_permille and hold it to 1000
  task automatic check_grants();
    $display("FIGURE ring_grant_permille %0d", grant_offered == 0 ? 0 : (grant_accepted * 1000) / grant_offered);
    if (grant_accepted != grant_offered) begin
      fail($sformatf("Throughput figures: ring_grant_permille %0d with one lane per ring and direction, expected 1000: %0d of %0d offered ring port cycles without a grant, %0d of them writes",
                     (grant_accepted * 1000) / grant_offered, grant_offered - grant_accepted, grant_offered,
                     grant_write_misses));
    end
  endtask

  // Every done status in command order, within done_bound cycles of its command or of the previous
  // done status, whichever is later. A tile that never completes ends the run here.
  int done_bound = 0;

  always @(posedge clk_core) begin
    int t;
    int from;
    logic [47:0] command;
    if (checking && done_bound > 0 && core_rst_n && !core_abort && done_count < cmd_sent) begin
      t = done_count;
      from = cmd_accept_cycle[t];
      if (t > 0 && done_cycle[t-1] > from) from = done_cycle[t-1];
      if (cycle - from > done_bound) begin
        command = tile_command(t);
        fail($sformatf("Done status: tile %0d (X0 %0d Y0 %0d TCOL %0d) accepted at cycle %0d has no done status %0d cycles later, expected done_data %04h, got done_valid %b, cmd_ready %b",
                       t, command[15:0], command[31:16], command[39:32], cmd_accept_cycle[t], cycle - from,
                       {8'h00, command[47:40]}, done_valid, cmd_ready));
        for (int r = 0; r < layers - 1; r++) begin
          if (ring_done_cycle[t][r] >= 0) $display("  ring %0d: tile %0d's last word offered at cycle %0d", r, t, ring_done_cycle[t][r]);
          else $display("  ring %0d: tile %0d's last word not yet offered", r, t);
        end
        for (int l = 0; l < LANES; l++) begin
          if (wr_valid[l] && !arr_wr_ready[l]) $display("  lane %0d: write of ring %0d word %0d waits with arr_wr_ready low", l,
                                                        wr_addr[l][10:7], wr_addr[l][6:0]);
        end
        report_state();
        finish_run();
      end
    end
  end

  // Ring port grants, counted at the lane ports
  task automatic count_grants();
    logic [3:0] slot;
    logic offered_wr [SLOTS];
    logic offered_rd [SLOTS];
    logic taken_wr [SLOTS];
    logic taken_rd [SLOTS];
    int lane_wr [SLOTS];
    int lane_rd [SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      offered_wr[s] = 1'b0;
      offered_rd[s] = 1'b0;
      taken_wr[s] = 1'b0;
      taken_rd[s] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      slot = wr_addr[l][10:7];
      if (wr_valid[l] && slot < SLOTS) begin
        offered_wr[slot] = 1'b1;
        lane_wr[slot] = l;
        if (arr_wr_ready[l]) taken_wr[slot] = 1'b1;
      end
      slot = rd_addr[l][10:7];
      if (rd_valid[l] && slot < SLOTS) begin
        offered_rd[slot] = 1'b1;
        lane_rd[slot] = l;
        if (arr_rd_ready[l]) taken_rd[slot] = 1'b1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      grant_offered += offered_wr[s] + offered_rd[s];
      grant_accepted += taken_wr[s] + taken_rd[s];
      if (grant_check && offered_wr[s] && !taken_wr[s]) begin
        grant_write_misses++;
        grant_miss(s, lane_wr[s], "write", wr_addr[lane_wr[s]][6:0]);
      end
      if (grant_check && offered_rd[s] && !taken_rd[s]) grant_miss(s, lane_rd[s], "read", rd_addr[lane_rd[s]][6:0]);
    end
  endtask

  // ---------------------------------------------------------------------
  // Core-domain monitor

  logic accepted_since_reset = 1'b0;

  always @(posedge clk_core) begin
    if (verbose > 0 && (cmd_valid || cmd_ready || done_valid)) begin
      $display("trace %0.3f cycle %0d: cmd_valid %b cmd_ready %b cmd_data %012h done_valid %b done_ready %b done_data %04h",
               $realtime, cycle, cmd_valid, cmd_ready, cmd_data, done_valid, done_ready, done_data);
    end
    if (checking) begin
      if (!core_rst_n || core_high < (test_mode ? 1 : 2)) begin

        // Nothing is offered or accepted while the domain is in reset
        assert (!cmd_ready && !done_valid && arr_wr_ready == 4'b0 && arr_rd_ready == 4'b0
                && arr_rd_rvalid == 4'b0 && as_valid == '0)
        else fail($sformatf("core outputs active in reset: cmd_ready %b done_valid %b wr_ready %b rd_ready %b rvalid %b as_valid %b",
                            cmd_ready, done_valid, arr_wr_ready, arr_rd_ready, arr_rd_rvalid, as_valid));
        flush_lanes();
        forget_shadow();
        done_hold = 1'b0;
        accepted_since_reset = 1'b0;
        for (int s = 0; s < SLOTS; s++) st_hold[s] = 1'b0;
      end else begin

        // Ready by the third edge after the reset pin rises
        if (core_high == 3 && !accepted_since_reset && core_resets > 0) begin
          assert (cmd_ready && arr_wr_ready == 4'hF && arr_rd_ready == 4'hF)
          else fail($sformatf("ports not ready after a core reset: cmd_ready %b wr_ready %b rd_ready %b",
                              cmd_ready, arr_wr_ready, arr_rd_ready));
        end
        if ((cmd_valid && cmd_ready) || (arr_wr_valid & arr_wr_ready) != 0 || (arr_rd_valid & arr_rd_ready) != 0) begin
          accepted_since_reset = 1'b1;
        end
        monitor_commands();
        monitor_streams();
        monitor_lanes();
        monitor_done();
        if (measuring) count_grants();
      end
    end
  end

  // ---------------------------------------------------------------------
  // APB side monitor

  always @(posedge pclk) begin
    if (checking) begin
      if (!presetn || p_high < 2) begin
        assert (!apb_pready) else fail("apb_pready high while pclk is in reset");
      end
      if (!core_pin_at_pclk[1]) begin
        assert (!apb_pready) else fail("apb_pready high while the core reset is seen in pclk");
      end
    end
  end

  // ---------------------------------------------------------------------
  // Idle block

  // Cycles in a row with no tile, lane access or APB access in flight and both domains out of
  // reset. The clock gate check (tb/gates) holds every unit clock stopped once this passes
  // IDLE_SETTLE.
  localparam int IDLE_SETTLE = 32;

  int quiet_cycles = 0;

  always @(posedge clk_core) begin
    logic quiet;
    quiet = checking && core_rst_n && core_high > 2 && presetn && p_high > 2 && !scan_en && !apb_psel
            && !cmd_valid && cmd_sent == done_count && arr_wr_valid == 4'b0 && arr_rd_valid == 4'b0
            && as_valid == '0;
    for (int l = 0; l < LANES; l++) begin
      if (rq_head[l] != rq_tail[l]) quiet = 1'b0;
    end
    quiet_cycles = quiet ? quiet_cycles + 1 : 0;
  end

  // End every run with the block idle for a while
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (quiet_cycles < IDLE_SETTLE + 16 && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (quiet_cycles < IDLE_SETTLE + 16) fail("the block does not return to idle at the end of the run");
  endtask

  // ---------------------------------------------------------------------
  // Register model

  logic [31:0] reg_model [1024];
  logic        reg_has_alt [1024];
  logic [31:0] reg_alt [1024];
  logic        kspan_known [SLOTS];

  function automatic logic [31:0] reg_mask(input int index);
    int offset;
    if (index == 0) return 32'h0000_000F;
    if (index == 2 || index == 3) return 32'hFFFF_FFFF;
    if (index < 'h40 || index >= 'h40 + 16 * SLOTS) return 32'h0;
    offset = (index - 'h40) % 16;
    case (offset)
      0: return 32'h0003_3FFF;
      1: return 32'h0000_FFFF;
      3: return 32'h0000_000F;
      2, 4, 5, 6, 7, 8, 9: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reset_registers();
    for (int n = 0; n < 1024; n++) begin
      reg_model[n] = '0;
      reg_has_alt[n] = 1'b0;
      reg_alt[n] = '0;
    end
    for (int s = 0; s < SLOTS; s++) kspan_known[s] = 1'b1;
    slot_err_model = 1'b0;
  endtask

  initial reset_registers();

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Value of a register after a write, as the specification defines it
  function automatic logic [31:0] written_value(input int index, input logic [31:0] old,
                                                input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = reg_mask(index) & strobe_mask(strobe);
    return (old & ~mask) | (data & mask);
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic maybe);
    int index;
    int slot;
    logic [31:0] value;
    logic [31:0] kernel;
    index = address[11:2];
    if (index == 1) begin
      if (strobe[0] && data[1] && !maybe) slot_err_model = 1'b0;
      return;
    end
    value = written_value(index, reg_model[index], data, strobe);
    if (maybe) begin
      reg_has_alt[index] = 1'b1;
      reg_alt[index] = value;
    end else begin
      reg_model[index] = value;
      reg_has_alt[index] = 1'b0;
    end

    // KSPAN follows KERNEL
    if (index >= 'h40 && index < 'h40 + 16 * SLOTS && (index - 'h40) % 16 == 0) begin
      slot = (index - 'h40) / 16;
      kernel = value;
      if (maybe || kernel[3:0] == 0) begin
        kspan_known[slot] = 1'b0;
      end else begin
        kspan_known[slot] = 1'b1;
        reg_model[index + 10] = (kernel[3:0] - 32'd1) * kernel[7:4];
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // APB master

  int apb_cycles_max = 0;
  real apb_last_access_ns = 0.0;
  real apb_last_end_ns = 0.0;
  real apb_free_ns = -1.0;

  // Result: 0 normal, 1 error response, 2 abandoned in a pclk reset
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] rdata, output int result);
    real access_ns;
    int start_pcycle;
    logic taken;
    result = 0;
    rdata = '0;
    if ($realtime != apb_free_ns) @(negedge pclk);
    if (!presetn) begin
      result = 2;
      return;
    end

    // Setup phase, then the access phase until apb_pready
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    apb_pstrb = write ? strobe : 4'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    access_ns = $realtime;
    start_pcycle = pcycle;
    forever begin
      taken = apb_pready;
      rdata = apb_prdata;
      result = apb_pslverr ? 1 : 0;
      @(negedge pclk);
      if (!presetn || pcycle - start_pcycle > 1000) begin
        if (presetn) fail($sformatf("APB access to %03h never completes", address));
        result = 2;
        break;
      end
      if (taken) break;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (result != 2 && pcycle - start_pcycle > apb_cycles_max) apb_cycles_max = pcycle - start_pcycle;
    apb_last_access_ns = access_ns;
    apb_last_end_ns = $realtime - PCLK_PERIOD / 2.0;
    apb_free_ns = $realtime;
  endtask

  // Whether a core reset overlapped an access phase, surely or possibly
  function automatic int core_reset_overlap(input real access_ns, input real end_ns);
    real sure_from;
    real sure_to;
    real maybe_to;
    if (core_fall_ns < 0.0) return 0;
    sure_from = core_fall_ns + 2.0 * PCLK_PERIOD;
    sure_to = core_rise_ns < core_fall_ns ? 1.0e12 : core_rise_ns + period_ns;
    maybe_to = core_rise_ns < core_fall_ns ? 1.0e12 : core_rise_ns + 3.0 * period_ns + 4.0 * PCLK_PERIOD;
    if (access_ns < sure_to && end_ns > sure_from) return 2;
    if (access_ns < maybe_to && end_ns > core_fall_ns) return 1;
    return 0;
  endfunction

  // Read a register and check it against the model
  task automatic apb_check_read(input logic [11:0] address);
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] mask;
    int result;
    int index;
    int overlap;
    logic busy_before;
    logic err_unsure;
    index = address[11:2];
    busy_before = cmd_sent > done_count;
    err_unsure = cycle - slot_err_cycle < 40;
    apb_access(1'b0, address, 32'h0, 4'h0, rdata, result);
    if (result == 2) return;
    overlap = core_reset_overlap(apb_last_access_ns, apb_last_end_ns);
    if (result == 1) begin
      if (overlap == 0) fail($sformatf("APB read of %03h ends with an error", address));
      if (rdata != 0) fail($sformatf("APB read of %03h ends with an error and data %08h", address, rdata));
      if (apb_last_end_ns <= core_rise_ns) fail("APB error response before the core reset ended");
      return;
    end
    if (overlap == 2) fail($sformatf("APB read of %03h in its access phase from %0.1f to %0.1f ns, core reset from %0.1f to %0.1f ns, ends without an error",
                                     address, apb_last_access_ns, apb_last_end_ns, core_fall_ns, core_rise_ns));
    mask = 32'hFFFF_FFFF;
    if (index == 1) begin
      expected = {16'h0, 8'(SLOTS), 6'b0, slot_err_model, busy_before};
      if (busy_before != (cmd_sent > done_count)) mask[0] = 1'b0;
      if (err_unsure || cycle - slot_err_cycle < 40) mask[1] = 1'b0;
    end else begin
      expected = reg_model[index];
      if (index >= 'h40 && index < 'h40 + 16 * SLOTS && (index - 'h40) % 16 == 10
          && !kspan_known[(index - 'h40) / 16]) mask = 32'h0;
    end
    if (reg_has_alt[index] && (rdata & mask) == (reg_alt[index] & mask)) begin
      reg_model[index] = reg_alt[index];
      reg_has_alt[index] = 1'b0;
      expected = reg_alt[index];
    end
    reg_has_alt[index] = 1'b0;
    assert ((rdata & mask) == (expected & mask))
    else fail($sformatf("APB read of %03h returns %08h, expected %08h", address, rdata, expected));
  endtask

  // Write a register and update the model
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] rdata;
    int result;
    int overlap;
    apb_access(1'b1, address, data, strobe, rdata, result);
    if (result == 2) begin
      model_write(address, data, strobe, 1'b1);
      return;
    end
    overlap = core_reset_overlap(apb_last_access_ns, apb_last_end_ns);
    if (result == 1) begin
      if (overlap == 0) fail($sformatf("APB write of %03h ends with an error", address));
      if (apb_last_end_ns <= core_rise_ns) fail("APB error response before the core reset ended");
      return;
    end
    if (overlap == 2) fail($sformatf("APB write of %03h in its access phase from %0.1f to %0.1f ns, core reset from %0.1f to %0.1f ns, ends without an error",
                                     address, apb_last_access_ns, apb_last_end_ns, core_fall_ns, core_rise_ns));
    model_write(address, data, strobe, 1'b0);
  endtask

  // Load the selected group over APB
  task automatic load_program();
    logic [31:0] address;

    // Start after a core reset has surely ended in pclk, since writes that overlap it are dropped
    while ($realtime < core_rise_ns + 3.0 * period_ns + 4.0 * PCLK_PERIOD) @(negedge pclk);
    for (int n = 0; n < prog_writes; n++) begin
      address = image[write_base() + 2 * n];
      apb_write(address[11:0], image[write_base() + 2 * n + 1], 4'hF);
    end
    layers = image[prog_off + 3];
    if (layers < 1) layers = 1;
  endtask

  // Every register and some unmapped addresses against the model
  task automatic check_all_registers();
    for (int a = 'h000; a < 'h010; a += 4) apb_check_read(12'(a));
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 16; k++) apb_check_read(12'('h100 + 'h40 * s + 4 * k));
    end
    apb_check_read(12'h010);
    apb_check_read(12'h0FC);
    apb_check_read(12'h300);
    apb_check_read(12'hFFC);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic drop_all_inputs();
    cmd_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      wr_valid[l] = 1'b0;
      rd_valid[l] = 1'b0;
    end
  endtask

  // Every valid and ready output of the core falls with the reset pin
  task automatic check_core_outputs_low();
    assert (!cmd_ready && !done_valid && arr_wr_ready == 4'b0 && arr_rd_ready == 4'b0
            && arr_rd_rvalid == 4'b0 && as_valid == '0)
    else fail($sformatf("core outputs do not fall with core_rst_n: cmd_ready %b done_valid %b wr_ready %b rd_ready %b rvalid %b as_valid %b",
                        cmd_ready, done_valid, arr_wr_ready, arr_rd_ready, arr_rd_rvalid, as_valid));
  endtask

  // Assert core_rst_n at a point inside a core cycle, for the given length
  task automatic core_reset(input real offset_ns, input real length_ns);
    @(posedge clk_core);
    #(offset_ns);
    core_reset_now(length_ns);
  endtask

  task automatic core_reset_now(input real length_ns);
    core_abort = 1'b1;
    core_rst_n = 1'b0;
    core_fall_ns = $realtime;
    #0.01;
    if (checking) check_core_outputs_low();
    #(length_ns - 0.01);
    core_rst_n = 1'b1;
    core_rise_ns = $realtime;
    core_resets++;
    reset_registers();

    // No access from before the reset can set SLOT_ERR after it
    slot_err_cycle = -1000;
    layers = 1;
    cmd_limit = 0;
    clear_tiles();
  endtask

  task automatic pclk_reset(input real offset_ns, input real length_ns);
    @(posedge pclk);
    #(offset_ns);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #0.01;
    if (checking) begin
      assert (!apb_pready) else fail("apb_pready does not fall with presetn");
    end
    #(length_ns - 0.01);
    presetn = 1'b1;
  endtask

  // Both resets at their minimum lengths from the start of the run
  task automatic initial_reset();

    // Assert both before the first clock edge, as falling edges so that the synchronizers see them
    #0.1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(core_reset_ns);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    core_rise_ns = $realtime;
    repeat (3) @(posedge clk_core);
    checking = 1'b1;
    core_abort = 1'b0;
    repeat (2) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------
  // Traffic sources

  int agents_running = 0;
  logic [1:0] as_mode [SLOTS];
  int as_chance = 100;
  logic [1:0] done_mode = 2'd0;
  int done_chance = 100;

  // as_ready pattern: 0 high, 1 random, 2 low
  always @(posedge clk_core) begin
    for (int s = 0; s < SLOTS; s++) begin
      case (as_mode[s])
        2'd0: as_ready[s] <= 1'b1;
        2'd1: as_ready[s] <= $urandom_range(99) < as_chance;
        default: as_ready[s] <= 1'b0;
      endcase
    end
    case (done_mode)
      2'd0: done_ready <= 1'b1;
      2'd1: done_ready <= $urandom_range(99) < done_chance;
      default: done_ready <= 1'b0;
    endcase
  end

  initial begin
    for (int s = 0; s < SLOTS; s++) as_mode[s] = 2'd0;
  end

  // Offer the run's tiles in order, back to back or with gaps
  task automatic drive_commands(input int gap_max);
    logic taken;
    agents_running++;
    @(negedge clk_core);
    for (int t = 0; t < cmd_limit && !core_abort; t++) begin
      if (gap_max > 0) repeat ($urandom_range(gap_max)) @(negedge clk_core);
      cmd_data = tile_command(t);
      cmd_valid = 1'b1;
      forever begin
        taken = cmd_ready;
        @(negedge clk_core);
        if (taken || core_abort) break;
      end
      cmd_valid = 1'b0;
    end
    cmd_valid = 1'b0;
    agents_running--;
  endtask

  function automatic logic lanes_free(input logic [3:0] wr_set, input logic [3:0] rd_set);
    for (int l = 0; l < LANES; l++) begin
      if (wr_set[l] && wr_claim[l]) return 1'b0;
      if (rd_set[l] && rd_claim[l]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic claim_lanes(input logic [3:0] wr_set, input logic [3:0] rd_set);
    while (!lanes_free(wr_set, rd_set) && !core_abort) @(negedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      if (wr_set[l]) wr_claim[l] = 1'b1;
      if (rd_set[l]) rd_claim[l] = 1'b1;
    end
  endtask

  task automatic release_lanes(input logic [3:0] wr_set, input logic [3:0] rd_set);
    for (int l = 0; l < LANES; l++) begin
      if (wr_set[l]) wr_claim[l] = 1'b0;
      if (rd_set[l]) rd_claim[l] = 1'b0;
    end
  endtask

  // Offer one write until it is taken, from a negative clock edge
  task automatic lane_write(input int l, input int slot, input int word, input logic [63:0] data);
    logic taken;
    wr_valid[l] = 1'b1;
    wr_addr[l] = {4'(slot), 7'(word)};
    wr_data[l] = data;
    forever begin
      taken = arr_wr_ready[l];
      @(negedge clk_core);
      if (taken || core_abort) break;
    end
    wr_valid[l] = 1'b0;
  endtask

  task automatic lane_read(input int l, input int slot, input int word, input logic [1:0] mode,
                           input logic [63:0] expected);
    logic taken;
    rd_valid[l] = 1'b1;
    rd_addr[l] = {4'(slot), 7'(word)};
    rd_mode[l] = mode;
    rd_expect[l] = expected;
    forever begin
      taken = arr_rd_ready[l];
      @(negedge clk_core);
      if (taken || core_abort) break;
    end
    rd_valid[l] = 1'b0;
  endtask

  // Wait until every read accepted so far on the lanes has returned
  task automatic wait_reads(input logic [3:0] rd_set);
    int target;
    for (int l = 0; l < LANES; l++) begin
      target = rd_accepted[l];
      while (rd_set[l] && rd_returned[l] < target && !core_abort) @(negedge clk_core);
    end
  endtask

  // Ring agent options
  localparam int AGENT_PACE = 1;
  localparam int AGENT_INTERLEAVE = 2;
  localparam int AGENT_EARLY_RESTORE = 4;
  localparam int AGENT_FAST = 8;
  localparam int AGENT_RUSH = 16;
  localparam int AGENT_LATE = 32;

  int rows_checked = 0;
  int words_written = 0;
  int words_unread = 0;

  // Expected word of a tile row. The restores of the leading rows, and the leading words of the
  // first written row, all count as accepted when the tile starts on the ring, so where those rows
  // wrap the ring the later row holds the word.
  function automatic logic [63:0] ring_expect(input int s, input int ox, input int oy, input int depth,
                                              input int rx, input int ry, input int j, input int c);
    int last;
    last = j;
    for (int r = j + depth; r <= ry; r += depth) begin
      if (r < ry || c < rx) last = r;
    end
    return word_data(s, ox + c, oy + last);
  endfunction

  // Ring that holds back its last write, by tile
  int hold_ring [MAX_TILES];

  // Cycle of the first write into a ring's corner halo (bottom rows, right columns), -1 before it
  int corner_write_cycle [SLOTS];

  initial begin
    for (int t = 0; t < MAX_TILES; t++) hold_ring[t] = -1;
    for (int s = 0; s < SLOTS; s++) corner_write_cycle[s] = -1;
  end

  // One ring row: the words before the last, then its last word with a read in the same cycle
  // Working state of the row in progress on each ring. It is kept here, not in the task, because
  // concurrent calls of one automatic task share their arrays in this simulator.
  int   row_wcol [SLOTS][LANES][128];
  int   row_wn [SLOTS][LANES];
  int   row_wi [SLOTS][LANES];
  int   row_rcol [SLOTS][LANES][128];
  int   row_rn [SLOTS][LANES];
  int   row_ri [SLOTS][LANES];
  logic row_written [SLOTS][128];
  int   row_gap [SLOTS][128];
  logic row_w_off [SLOTS][LANES];
  logic row_r_off [SLOTS][LANES];
  logic row_w_take [SLOTS][LANES];
  logic row_r_take [SLOTS][LANES];

  task automatic ring_row(input int s, input int t, input int j, input logic [3:0] wr_set,
                          input logic [3:0] rd_set, input int options);
    logic [31:0] size;
    logic [31:0] rows;
    logic [31:0] halo;
    logic [31:0] origin;
    int width;
    int height;
    int depth;
    int rx;
    int ry;
    int sx;
    int sy;
    int ox;
    int oy;
    logic clobbered;
    int writes_left;
    int writes_total;
    int count;
    int lane;
    int hold;
    int col;
    int first_wr;
    int first_rd;
    int other_rd;
    int restores;
    logic rushed;

    size = ring_field(t, s, 0);
    rows = ring_field(t, s, 1);
    halo = ring_field(t, s, 2);
    origin = ring_field(t, s, 3);
    width = size[15:0];
    height = size[31:16];
    depth = rows[7:0];
    clobbered = rows[8];
    rx = halo[7:0];
    ry = halo[15:8];
    sx = halo[23:16];
    sy = halo[31:24];
    ox = origin[15:0];
    oy = origin[31:16];

    // Share the columns out over the lanes
    for (int l = 0; l < LANES; l++) begin
      row_wn[s][l] = 0;
      row_wi[s][l] = 0;
      row_rn[s][l] = 0;
      row_ri[s][l] = 0;
      row_w_off[s][l] = 1'b0;
      row_r_off[s][l] = 1'b0;
    end
    for (int c = 0; c < 128; c++) begin
      row_written[s][c] = 1'b0;
      row_gap[s][c] = 1;
    end
    writes_total = 0;
    if (j >= ry) begin
      count = 0;
      for (int c = rx; c < width - 1; c++) begin
        lane = nth_lane(wr_set, count);
        row_wcol[s][lane][row_wn[s][lane]] = c;
        row_wn[s][lane]++;
        count++;
        writes_total++;
        row_gap[s][c] = (c >= width - sx ? 1 : 0) + (j >= height - sy ? 1 : 0);
        if (row_gap[s][c] < 1) row_gap[s][c] = 1;
      end
    end
    // Leave the reads of a rushed row until after its last word, so that its restores can lag
    // behind the array's writes
    rushed = (options & AGENT_RUSH) && j >= ry && j < height - 1;
    count = 0;
    for (int c = 0; c < (j >= ry ? width - 1 : width) && !rushed; c++) begin
      lane = nth_lane(rd_set, count);
      row_rcol[s][lane][row_rn[s][lane]] = c;
      row_rn[s][lane]++;
      count++;
    end
    writes_left = writes_total;
    restores = j < ry ? width : rx;
    hold = (options & AGENT_PACE) ? restores + 4 : 0;

    claim_lanes(wr_set, rd_set);

    // Restores change the ring behind the shadow's back
    for (int word = 0; word < 128; word++) shadow_known[s * 128 + word] = 1'b0;
    if (verbose > 1) $display("trace cycle %0d: ring %0d tile %0d row %0d W %0d H %0d N %0d rx %0d ry %0d sx %0d sy %0d",
                              cycle, s, t, j, width, height, depth, rx, ry, sx, sy);

    // Offer writes and reads until all are taken, deciding at each falling edge
    @(negedge clk_core);
    while (!core_abort) begin
      logic pending;
      pending = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (!row_w_off[s][l] && row_wi[s][l] < row_wn[s][l] && hold == 0) begin
          col = row_wcol[s][l][row_wi[s][l]];
          wr_valid[l] = 1'b1;
          wr_addr[l] = {4'(s), 7'((j % depth) * width + col)};
          wr_data[l] = word_data(s, ox + col, oy + j);
          row_w_off[s][l] = 1'b1;
          if (verbose > 2) $display("trace %0.3f: ring %0d offers col %0d on lane %0d addr %0d wi %0d", $realtime, s, col, l, wr_addr[l], row_wi[s][l]);
        end
        if (!row_r_off[s][l] && row_ri[s][l] < row_rn[s][l]) begin
          col = row_rcol[s][l][row_ri[s][l]];
          if (j < ry || col < rx || ((options & AGENT_INTERLEAVE) ? row_written[s][col] : writes_left == 0)) begin
            rd_valid[l] = 1'b1;
            rd_addr[l] = {4'(s), 7'((j % depth) * width + col)};
            rd_mode[l] = READ_EXACT;
            rd_expect[l] = ring_expect(s, ox, oy, depth, rx, ry, j, col);
            row_r_off[s][l] = 1'b1;
          end
        end
        if (row_wi[s][l] < row_wn[s][l] || row_ri[s][l] < row_rn[s][l]) pending = 1'b1;
        row_w_take[s][l] = row_w_off[s][l] && arr_wr_ready[l];
        row_r_take[s][l] = row_r_off[s][l] && arr_rd_ready[l];
      end
      if (!pending) break;
      @(negedge clk_core);
      if (core_abort) break;
      if (hold > 0) hold--;
      for (int l = 0; l < LANES; l++) begin
        if (row_w_take[s][l]) begin
          col = row_wcol[s][l][row_wi[s][l]];
          if (col >= width - sx && j >= height - sy && corner_write_cycle[s] < 0) corner_write_cycle[s] = cycle;
          row_written[s][col] = 1'b1;
          row_wi[s][l]++;
          writes_left--;
          words_written++;
          row_w_off[s][l] = 1'b0;
          wr_valid[l] = 1'b0;
          if (options & AGENT_PACE) hold = row_gap[s][col] - 1;
        end
        if (row_r_take[s][l]) begin
          row_ri[s][l]++;
          row_r_off[s][l] = 1'b0;
          rd_valid[l] = 1'b0;
        end
      end
    end

    // Reads of a row may stay in flight while the next row is written, but not across a tile change
    if (!(options & (AGENT_FAST | AGENT_RUSH)) || j == height - 1) wait_reads(rd_set);

    // Last word of the row, read back in the cycle of its write
    if (j == height - 1 && hold_ring[t] == s) repeat (200) @(negedge clk_core);
    if (j >= ry && !core_abort) begin
      first_wr = nth_lane(wr_set, j);
      first_rd = nth_lane(rd_set, j + 1);
      other_rd = nth_lane(rd_set, j + 2);
      col = width - 1;
      forever begin
        @(negedge clk_core);
        if (core_abort) break;
        if (arr_wr_ready[first_wr] && arr_rd_ready[first_rd] && arr_rd_ready[other_rd]) break;
      end
      if (!core_abort) begin
        wr_valid[first_wr] = 1'b1;
        wr_addr[first_wr] = {4'(s), 7'((j % depth) * width + col)};
        wr_data[first_wr] = word_data(s, ox + col, oy + j);
        if (!(clobbered && j == height - 1)) begin
          rd_valid[first_rd] = 1'b1;
          rd_addr[first_rd] = {4'(s), 7'((j % depth) * width + col)};
          rd_mode[first_rd] = READ_EXACT;
          rd_expect[first_rd] = word_data(s, ox + col, oy + j);
        end else begin
          words_unread++;
        end

        // A restored word of the next row, read in the cycle that completes this one
        if ((options & AGENT_EARLY_RESTORE) && j + 1 < height && (j + 1 < ry || rx > 0)
            && other_rd != first_rd) begin
          rd_valid[other_rd] = 1'b1;
          rd_addr[other_rd] = {4'(s), 7'(((j + 1) % depth) * width)};
          rd_mode[other_rd] = READ_EXACT;
          rd_expect[other_rd] = ring_expect(s, ox, oy, depth, rx, ry, j + 1, 0);
        end
        if (j == height - 1) ring_done_cycle[t][s] = cycle;
        @(negedge clk_core);
        if (sx > 0 && j >= height - sy && corner_write_cycle[s] < 0) corner_write_cycle[s] = cycle;
        words_written++;
        wr_valid[first_wr] = 1'b0;
        rd_valid[first_rd] = 1'b0;
        rd_valid[other_rd] = 1'b0;

        // Read restored words of the next row in each of the next four cycles, while the write that
        // completed this row is still on its way to the ring
        if ((options & AGENT_EARLY_RESTORE) && j + 1 < height && (j + 1 < ry || rx > 0)) begin
          restores = j + 1 < ry ? width : rx;
          for (int k = 0; k < 4 && !core_abort; k++) begin
            lane_read(other_rd, s, ((j + 1) % depth) * width + k % restores, READ_EXACT,
                      ring_expect(s, ox, oy, depth, rx, ry, j + 1, k % restores));
          end
        end

        // Read back the rushed row
        if (rushed) begin
          for (int c = 0; c < width - 1 && !core_abort; c++) begin
            lane_read(nth_lane(rd_set, c + j), s, (j % depth) * width + c, READ_EXACT,
                      ring_expect(s, ox, oy, depth, rx, ry, j, c));
          end
        end
        if (!(options & (AGENT_FAST | AGENT_RUSH)) || j == height - 1) wait_reads(rd_set);
      end
    end
    release_lanes(wr_set, rd_set);
    rows_checked++;
  endtask

  function automatic int nth_lane(input logic [3:0] set, input int n);
    int count;
    int members;
    members = 0;
    for (int l = 0; l < LANES; l++) members += set[l];
    count = n % members;
    for (int l = 0; l < LANES; l++) begin
      if (set[l]) begin
        if (count == 0) return l;
        count--;
      end
    end
    return 0;
  endfunction

  // Write and read back every row of one ring for one tile, once the ring has the tile's geometry
  task automatic ring_tile_rows(input int s, input int t, input logic [3:0] wr_set, input logic [3:0] rd_set,
                                input int options);
    logic [31:0] size;
    int height;
    while (!core_abort && !(cmd_sent > t && cycle >= cmd_accept_cycle[t] + SLOTS + 10
                            && stream_first_seen[t][s+1] >= 0 && cycle >= stream_first_seen[t][s+1] + 2)) begin
      @(negedge clk_core);
    end
    size = ring_field(t, s, 0);
    height = size[31:16];
    for (int j = 0; j < height && !core_abort; j++) ring_row(s, t, j, wr_set, rd_set, options);
  endtask

  // Write and read back every row of one ring for every tile of the run
  task automatic ring_agent(input int s, input logic [3:0] wr_set, input logic [3:0] rd_set, input int options);
    agents_running++;
    for (int t = 0; t < cmd_limit && !core_abort; t++) ring_tile_rows(s, t, wr_set, rd_set, options);
    agents_running--;
  endtask

  // A whole tile of one ring written row after row with no pause, as an array does, and read back
  // on a second lane. A row is read once its last write is taken, and a write waits until the row
  // that it overwrites has come back (one row earlier for the restores that enter with it).
  int stream_reads_through [SLOTS][256];

  task automatic ring_stream_tile(input int s, input int t, input int wl, input int rl);
    logic [31:0] size;
    logic [31:0] rows;
    logic [31:0] halo;
    logic [31:0] origin;
    int width;
    int height;
    int depth;
    int rx;
    int ry;
    int ox;
    int oy;
    logic clobbered;
    int wrow;
    int wcol;
    int rrow;
    int rcol;
    int complete;
    int base;
    int total;
    int returned;
    int need;
    logic w_off;
    logic r_off;
    logic w_take;
    logic r_take;
    logic final_pair;

    size = ring_field(t, s, 0);
    rows = ring_field(t, s, 1);
    halo = ring_field(t, s, 2);
    origin = ring_field(t, s, 3);
    width = size[15:0];
    height = size[31:16];
    depth = rows[7:0];
    clobbered = rows[8];
    rx = halo[7:0];
    ry = halo[15:8];
    ox = origin[15:0];
    oy = origin[31:16];

    // Reads of every row, counted from the start of the tile
    total = 0;
    for (int j = 0; j < height; j++) begin
      total += width;
      stream_reads_through[s][j] = total;
    end

    claim_lanes(4'(1 << wl), 4'(1 << rl));
    for (int word = 0; word < 128; word++) shadow_known[s * 128 + word] = 1'b0;
    if (verbose > 1) $display("trace cycle %0d: ring %0d tile %0d streamed, W %0d H %0d N %0d rx %0d ry %0d",
                              cycle, s, t, width, height, depth, rx, ry);
    @(negedge clk_core);
    base = rd_returned[rl];
    wrow = ry;
    wcol = rx;
    rrow = 0;
    rcol = 0;
    complete = ry;
    w_off = 1'b0;
    r_off = 1'b0;
    while (!core_abort && (wrow < height || rrow < height)) begin
      returned = rd_returned[rl] - base;
      final_pair = wrow == height - 1 && wcol == width - 1;

      // Next write, once the row that it overwrites has been read back, and for the last write of a
      // row also the row that the next row's restores overwrite
      if (!w_off && wrow < height && !final_pair) begin
        need = wcol == width - 1 ? wrow + 1 - depth : wrow - depth;
        if (need < 0 || returned >= stream_reads_through[s][need]) begin
          wr_valid[wl] = 1'b1;
          wr_addr[wl] = {4'(s), 7'((wrow % depth) * width + wcol)};
          wr_data[wl] = word_data(s, ox + wcol, oy + wrow);
          w_off = 1'b1;
        end
      end

      // Next read, of a word already written or restored, keeping the tile's last word for the last write
      if (!r_off && (rrow < complete || (rrow == complete && (rcol < rx || wrow > rrow
                                                               || (wrow == rrow && wcol > rcol))))
          && !(rrow == height - 1 && rcol == width - 1)) begin
        rd_valid[rl] = 1'b1;
        rd_addr[rl] = {4'(s), 7'((rrow % depth) * width + rcol)};
        rd_mode[rl] = READ_EXACT;
        rd_expect[rl] = ring_expect(s, ox, oy, depth, rx, ry, rrow, rcol);
        r_off = 1'b1;
      end

      // The tile's last write, with its read in the same cycle, once everything else is back
      if (final_pair && !r_off && rrow == height - 1 && rcol == width - 1
          && returned >= total - 1 && arr_wr_ready[wl] && arr_rd_ready[rl]) begin
        wr_valid[wl] = 1'b1;
        wr_addr[wl] = {4'(s), 7'((wrow % depth) * width + wcol)};
        wr_data[wl] = word_data(s, ox + wcol, oy + wrow);
        if (!clobbered) begin
          rd_valid[rl] = 1'b1;
          rd_addr[rl] = {4'(s), 7'((wrow % depth) * width + wcol)};
          rd_mode[rl] = READ_EXACT;
          rd_expect[rl] = word_data(s, ox + wcol, oy + wrow);
        end else begin
          words_unread++;
        end
        ring_done_cycle[t][s] = cycle;
        @(negedge clk_core);
        wr_valid[wl] = 1'b0;
        rd_valid[rl] = 1'b0;
        words_written++;
        break;
      end

      w_take = w_off && arr_wr_ready[wl];
      r_take = r_off && arr_rd_ready[rl];
      @(negedge clk_core);
      if (w_take) begin
        w_off = 1'b0;
        wr_valid[wl] = 1'b0;
        words_written++;
        if (wcol == width - 1) begin
          complete = wrow + 1;
          wrow++;
          wcol = rx;
        end else begin
          wcol++;
        end
      end
      if (r_take) begin
        r_off = 1'b0;
        rd_valid[rl] = 1'b0;
        if (rcol == width - 1) begin
          rrow++;
          rcol = 0;
        end else begin
          rcol++;
        end
      end
    end
    wait_reads(4'(1 << rl));
    release_lanes(4'(1 << wl), 4'(1 << rl));
    rows_checked += height;
  endtask

  task automatic ring_stream_agent(input int s);
    agents_running++;
    for (int t = 0; t < cmd_limit && !core_abort; t++) begin
      while (!core_abort && !(cmd_sent > t && cycle >= cmd_accept_cycle[t] + SLOTS + 10
                              && stream_first_seen[t][s+1] >= 0 && cycle >= stream_first_seen[t][s+1] + 2)) begin
        @(negedge clk_core);
      end
      if (core_abort) break;
      if (ring_field(t, s, 1) % 256 >= 2) begin
        ring_stream_tile(s, t, s % LANES, (s + 2) % LANES);
      end else begin
        for (int j = 0; j < ring_field(t, s, 0) >> 16 && !core_abort; j++) begin
          ring_row(s, t, j, 4'(1 << (s % LANES)), 4'(1 << (s % LANES)), 0);
        end
      end
    end
    agents_running--;
  endtask

  // A tile's rows on one ring written without pause, with the lanes held for the whole tile. The
  // next row's restores count as accepted with a row's last word, however long they then wait
  // behind the saves of the rows before, so the next row's restored words are read again and again
  // from the following cycle on, and every read must return the restored data.
  localparam int LAG_READS = 16;

  logic [6:0]  lag_word [SLOTS][LAG_READS];
  logic [63:0] lag_data [SLOTS][LAG_READS];
  int          lag_head [SLOTS];
  int          lag_tail [SLOTS];
  int          lag_reads = 0;

  task automatic lag_tile(input int s, input int t, input int wl, input int rl);
    logic [31:0] size;
    logic [31:0] rows;
    logic [31:0] halo;
    logic [31:0] origin;
    int width;
    int height;
    int depth;
    int rx;
    int ry;
    int ox;
    int oy;
    int wrow;
    int wcol;
    int col;
    logic w_off;
    logic r_off;
    logic w_take;
    logic r_take;

    size = ring_field(t, s, 0);
    rows = ring_field(t, s, 1);
    halo = ring_field(t, s, 2);
    origin = ring_field(t, s, 3);
    width = size[15:0];
    height = size[31:16];
    depth = rows[7:0];
    rx = halo[7:0];
    ry = halo[15:8];
    ox = origin[15:0];
    oy = origin[31:16];

    claim_lanes(4'(1 << wl), 4'(1 << rl));
    for (int word = 0; word < 128; word++) shadow_known[s * 128 + word] = 1'b0;
    if (verbose > 1) $display("trace cycle %0d: ring %0d tile %0d without pause, W %0d H %0d N %0d rx %0d ry %0d",
                              cycle, s, t, width, height, depth, rx, ry);
    lag_head[s] = 0;
    lag_tail[s] = 0;
    wrow = ry;
    wcol = rx;
    w_off = 1'b0;
    r_off = 1'b0;
    @(negedge clk_core);
    while (!core_abort && (wrow < height || lag_head[s] != lag_tail[s])) begin

      // Hold each last word until the reads queued before it are taken. A last word in a lane queue
      // would itself hold the reads, and the restores after it may overwrite the words read.
      if (!w_off && wrow < height && (wcol < width - 1 || lag_head[s] == lag_tail[s])) begin
        wr_valid[wl] = 1'b1;
        wr_addr[wl] = {4'(s), 7'((wrow % depth) * width + wcol)};
        wr_data[wl] = word_data(s, ox + wcol, oy + wrow);
        w_off = 1'b1;
      end
      if (w_off && wrow == height - 1 && wcol == width - 1) ring_done_cycle[t][s] = cycle;

      // Offer the oldest queued read
      if (!r_off && lag_head[s] != lag_tail[s]) begin
        rd_valid[rl] = 1'b1;
        rd_addr[rl] = {4'(s), lag_word[s][lag_head[s]]};
        rd_mode[rl] = READ_EXACT;
        rd_expect[rl] = lag_data[s][lag_head[s]];
        r_off = 1'b1;
      end

      w_take = w_off && arr_wr_ready[wl];
      r_take = r_off && arr_rd_ready[rl];
      @(negedge clk_core);
      if (w_take) begin
        w_off = 1'b0;
        wr_valid[wl] = 1'b0;
        words_written++;
        if (wcol < width - 1) begin
          wcol++;
        end else begin

          // Queue the next row's restored words
          if (wrow + 1 < height && rx > 0) begin
            lag_head[s] = 0;
            for (int k = 0; k < LAG_READS; k++) begin
              col = k % rx;
              lag_word[s][k] = 7'(((wrow + 1) % depth) * width + col);
              lag_data[s][k] = ring_expect(s, ox, oy, depth, rx, ry, wrow + 1, col);
            end
            lag_tail[s] = LAG_READS;
          end
          rows_checked++;
          wrow++;
          wcol = rx;
        end
      end
      if (r_take) begin
        r_off = 1'b0;
        rd_valid[rl] = 1'b0;
        lag_head[s]++;
        lag_reads++;
      end
    end
    wait_reads(4'(1 << rl));
    release_lanes(4'(1 << wl), 4'(1 << rl));
  endtask

  task automatic lag_agent(input int s, input int wl, input int rl);
    agents_running++;
    for (int t = 0; t < cmd_limit && !core_abort; t++) begin
      while (!core_abort && !(cmd_sent > t && cycle >= cmd_accept_cycle[t] + SLOTS + 10
                              && stream_first_seen[t][s+1] >= 0 && cycle >= stream_first_seen[t][s+1] + 2)) begin
        @(negedge clk_core);
      end
      if (core_abort) break;
      lag_tile(s, t, wl, rl);
    end
    agents_running--;
  endtask

  // Random writes and reads of a plain ring, checked against the shadow
  task automatic plain_agent(input int s, input int count, input logic [3:0] wr_set, input logic [3:0] rd_set);
    int word;
    agents_running++;
    @(negedge clk_core);
    for (int n = 0; n < count && !core_abort; n++) begin
      claim_lanes(wr_set, rd_set);
      word = $urandom_range(127);
      lane_write(nth_lane(wr_set, n), s, word, {$urandom, $urandom});
      if (n % 3 != 2) lane_read(nth_lane(rd_set, n + 1), s, word, READ_SHADOW, '0);
      else lane_read(nth_lane(rd_set, n + 1), s, $urandom_range(127), READ_SHADOW, '0);
      release_lanes(wr_set, rd_set);
      repeat ($urandom_range(3)) @(negedge clk_core);
    end
    agents_running--;
  endtask

  // Every halo ring at once on all four lanes, as fast as the ports take them. The write lanes all
  // turn to one ring in turn and move on to others while its words wait, so each ring's saves and
  // restores run against the lane writes of every other ring. Each row is read back once it is
  // complete, the tile's last row before its last word, and a row's place is written again only
  // after its reads have returned.
  localparam int LIMIT_ROWS = 32;
  localparam int LIMIT_READS = 256;

  int          lim_tile [SLOTS];
  logic        lim_on [SLOTS];
  int          lim_width [SLOTS];
  int          lim_height [SLOTS];
  int          lim_depth [SLOTS];
  int          lim_rx [SLOTS];
  int          lim_ry [SLOTS];
  int          lim_ox [SLOTS];
  int          lim_oy [SLOTS];
  int          lim_row [SLOTS];
  int          lim_col [SLOTS];
  int          lim_taken [SLOTS];
  logic        lim_last [SLOTS];
  logic        lim_final_read [SLOTS];
  int          lim_back [SLOTS];
  logic        lim_queued [SLOTS][LIMIT_ROWS];
  int          lim_unread [SLOTS][LIMIT_ROWS];
  int          lim_need [SLOTS][LIMIT_ROWS][LANES];
  logic [6:0]  lim_read_word [SLOTS][LIMIT_READS];
  int          lim_read_row [SLOTS][LIMIT_READS];
  logic [63:0] lim_read_data [SLOTS][LIMIT_READS];
  int          lim_read_head [SLOTS];
  int          lim_read_tail [SLOTS];

  // Queue reads of columns [first, last) of a row of the ring's tile
  function automatic void limit_queue_reads(input int r, input int j, input int first, input int last);
    for (int c = first; c < last; c++) begin
      lim_read_word[r][lim_read_tail[r]] = 7'((j % lim_depth[r]) * lim_width[r] + c);
      lim_read_row[r][lim_read_tail[r]] = j;
      lim_read_data[r][lim_read_tail[r]] = ring_expect(r, lim_ox[r], lim_oy[r], lim_depth[r], lim_rx[r],
                                                       lim_ry[r], j, c);
      lim_read_tail[r] = (lim_read_tail[r] + 1) % LIMIT_READS;
      lim_unread[r][j % LIMIT_ROWS]++;
    end
    lim_queued[r][j % LIMIT_ROWS] = 1'b1;
  endfunction

  // Whether rows 0 to j of the ring's tile have all been read back
  function automatic logic limit_read_back(input int r, input int j);
    logic back;
    while (lim_back[r] < lim_height[r] && lim_queued[r][lim_back[r] % LIMIT_ROWS]
           && lim_unread[r][lim_back[r] % LIMIT_ROWS] == 0) begin
      back = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (rd_returned[l] < lim_need[r][lim_back[r] % LIMIT_ROWS][l]) back = 1'b0;
      end
      if (!back) break;
      lim_back[r]++;
    end
    return lim_back[r] > j;
  endfunction

  task automatic limit_start_tile(input int r);
    logic [31:0] size;
    logic [31:0] rows;
    logic [31:0] halo;
    logic [31:0] origin;
    int t;
    t = lim_tile[r];
    size = ring_field(t, r, 0);
    rows = ring_field(t, r, 1);
    halo = ring_field(t, r, 2);
    origin = ring_field(t, r, 3);
    lim_width[r] = size[15:0];
    lim_height[r] = size[31:16];
    lim_depth[r] = rows[7:0];
    lim_rx[r] = halo[7:0];
    lim_ry[r] = halo[15:8];
    lim_ox[r] = origin[15:0];
    lim_oy[r] = origin[31:16];
    if (lim_depth[r] < 2) fail($sformatf("ring %0d holds one row, which the save limit agent cannot read back", r));
    for (int k = 0; k < LIMIT_ROWS; k++) begin
      lim_queued[r][k] = 1'b0;
      lim_unread[r][k] = 0;
      for (int l = 0; l < LANES; l++) lim_need[r][k][l] = 0;
    end
    for (int word = 0; word < 128; word++) shadow_known[r * 128 + word] = 1'b0;
    lim_back[r] = 0;
    lim_row[r] = lim_ry[r];
    lim_col[r] = lim_rx[r];
    lim_taken[r] = 0;
    lim_last[r] = 1'b0;
    lim_final_read[r] = 1'b0;
    for (int j = 0; j < lim_ry[r]; j++) limit_queue_reads(r, j, 0, lim_width[r]);
    lim_on[r] = 1'b1;
  endtask

  // Column to offer next on a ring, or -1
  function automatic int limit_next_column(input int r);
    int j;
    j = lim_row[r];
    if (!lim_on[r] || lim_last[r]) return -1;
    if (lim_col[r] < lim_width[r] - 1) begin
      return limit_read_back(r, j - lim_depth[r]) ? lim_col[r] : -1;
    end
    if (lim_taken[r] < lim_width[r] - 1 - lim_rx[r]) return -1;
    if (j < lim_height[r] - 1) return limit_read_back(r, j + 1 - lim_depth[r]) ? lim_col[r] : -1;
    if (!lim_final_read[r]) begin
      limit_queue_reads(r, j, 0, lim_width[r] - 1);
      lim_final_read[r] = 1'b1;
    end
    return limit_read_back(r, j) ? lim_col[r] : -1;
  endfunction

  task automatic limit_agent();
    int rings;
    int t;
    int focus;
    int r;
    int col;
    int lane_ring [LANES];
    int lane_col [LANES];
    int lane_read_ring [LANES];
    int lane_read_row [LANES];
    logic w_take [LANES];
    logic r_take [LANES];
    logic busy;
    int read_next;
    agents_running++;
    rings = layers - 1;
    for (int k = 0; k < rings; k++) begin
      lim_tile[k] = 0;
      lim_on[k] = 1'b0;
      lim_read_head[k] = 0;
      lim_read_tail[k] = 0;
    end
    claim_lanes(4'hF, 4'hF);
    read_next = 0;
    @(negedge clk_core);
    busy = 1'b1;
    while (busy && !core_abort) begin

      // Start a ring on its next tile once it has the tile's geometry
      for (int k = 0; k < rings; k++) begin
        t = lim_tile[k];
        if (!lim_on[k] && t < cmd_limit && cmd_sent > t && cycle >= cmd_accept_cycle[t] + SLOTS + 10
            && stream_first_seen[t][k+1] >= 0 && cycle >= stream_first_seen[t][k+1] + 2
            && lim_read_head[k] == lim_read_tail[k]) begin
          limit_start_tile(k);
        end
      end

      // Offer writes, every free lane to the ring in focus first
      focus = (cycle / 40) % rings;
      for (int l = 0; l < LANES; l++) begin
        if (wr_valid[l]) continue;
        for (int k = 0; k < rings; k++) begin
          r = (focus + k) % rings;
          col = limit_next_column(r);
          if (col < 0) continue;
          wr_valid[l] = 1'b1;
          wr_addr[l] = {4'(r), 7'((lim_row[r] % lim_depth[r]) * lim_width[r] + col)};
          wr_data[l] = word_data(r, lim_ox[r] + col, lim_oy[r] + lim_row[r]);
          lane_ring[l] = r;
          lane_col[l] = col;
          if (col == lim_width[r] - 1) begin
            lim_last[r] = 1'b1;
            if (lim_row[r] == lim_height[r] - 1) begin
              ring_done_cycle[lim_tile[r]][r] = cycle;
              words_unread++;
            end
          end else begin
            lim_col[r]++;
          end
          break;
        end
      end

      // Offer reads, ring by ring in turn
      for (int l = 0; l < LANES; l++) begin
        if (rd_valid[l]) continue;
        for (int k = 0; k < rings; k++) begin
          r = (read_next + k) % rings;
          if (lim_read_head[r] == lim_read_tail[r]) continue;
          rd_valid[l] = 1'b1;
          rd_addr[l] = {4'(r), lim_read_word[r][lim_read_head[r]]};
          rd_mode[l] = READ_EXACT;
          rd_expect[l] = lim_read_data[r][lim_read_head[r]];
          lane_read_ring[l] = r;
          lane_read_row[l] = lim_read_row[r][lim_read_head[r]];
          lim_read_head[r] = (lim_read_head[r] + 1) % LIMIT_READS;
          read_next = (r + 1) % rings;
          break;
        end
      end

      for (int l = 0; l < LANES; l++) begin
        w_take[l] = wr_valid[l] && arr_wr_ready[l];
        r_take[l] = rd_valid[l] && arr_rd_ready[l];
      end
      @(negedge clk_core);
      if (core_abort) break;

      // Writes taken at the edge
      for (int l = 0; l < LANES; l++) begin
        if (!w_take[l]) continue;
        wr_valid[l] = 1'b0;
        words_written++;
        r = lane_ring[l];
        if (lane_col[l] < lim_width[r] - 1) begin
          lim_taken[r]++;
        end else begin
          if (lim_row[r] < lim_height[r] - 1) limit_queue_reads(r, lim_row[r], 0, lim_width[r]);
          rows_checked++;
          lim_row[r]++;
          lim_col[r] = lim_rx[r];
          lim_taken[r] = 0;
          lim_last[r] = 1'b0;
          lim_final_read[r] = 1'b0;
          if (lim_row[r] == lim_height[r]) begin
            lim_on[r] = 1'b0;
            lim_tile[r]++;
          end
        end
      end

      // Reads taken at the edge
      for (int l = 0; l < LANES; l++) begin
        if (!r_take[l]) continue;
        rd_valid[l] = 1'b0;
        r = lane_read_ring[l];
        lim_unread[r][lane_read_row[l] % LIMIT_ROWS]--;
        lim_need[r][lane_read_row[l] % LIMIT_ROWS][l] = rd_accepted[l];
      end

      busy = 1'b0;
      for (int k = 0; k < rings; k++) begin
        if (lim_tile[k] < cmd_limit || lim_read_head[k] != lim_read_tail[k]) busy = 1'b1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (wr_valid[l] || rd_valid[l]) busy = 1'b1;
      end
    end
    drop_all_inputs();
    wait_reads(4'hF);
    release_lanes(4'hF, 4'hF);
    agents_running--;
  endtask

  // Geometry of one ring's tile, from the case file
  typedef struct {
    int width;
    int height;
    int depth;
    int rx;
    int ry;
    int ox;
    int oy;
  } ring_tile_t;

  function automatic ring_tile_t ring_tile(input int t, input int s);
    ring_tile_t g;
    logic [31:0] size;
    logic [31:0] rows;
    logic [31:0] halo;
    logic [31:0] origin;
    size = ring_field(t, s, 0);
    rows = ring_field(t, s, 1);
    halo = ring_field(t, s, 2);
    origin = ring_field(t, s, 3);
    g.width = size[15:0];
    g.height = size[31:16];
    g.depth = rows[7:0];
    g.rx = halo[7:0];
    g.ry = halo[15:8];
    g.ox = origin[15:0];
    g.oy = origin[31:16];
    return g;
  endfunction

  function automatic int restored_words(input ring_tile_t g, input int j);
    return j < g.ry || g.rx >= g.width ? g.width : g.rx;
  endfunction

  // Leading rows restored whole. Their restores, and those of the row after them, count as accepted
  // together, since each of these rows is completed by its own restores.
  function automatic int whole_rows(input ring_tile_t g);
    int k;
    k = 0;
    while (k < g.height && (k < g.ry || g.rx >= g.width)) k++;
    return k;
  endfunction

  // The ordering agent keeps the data that each word of its ring must return, with the rule and the
  // cycle from which that data counts, and the reads still to offer. A read of a restore must reach
  // the head of its lane queue soon after the restore counts, or older reads in front of it would
  // keep it back until the restore is written. So the newest reads go first, a read that waits for
  // a lane longer than ORDER_WINDOW cycles is dropped, and a read of a row end waits for a lane with
  // no read outstanding. Reads of a tile's leading restores go one per cycle over the lanes, so that
  // one is accepted at every edge after the restores count.
  localparam int ORDER_QUEUE = 64;
  localparam int ORDER_WINDOW = 12;

  logic [6:0]  ord_queue [ORDER_QUEUE];
  int          ord_queued [ORDER_QUEUE];
  int          ord_ahead [ORDER_QUEUE];
  int          ord_count = 0;
  int          ord_dropped = 0;
  logic [63:0] ord_data [128];
  int          ord_rule [128];
  int          ord_since [128];
  int          ord_x [128];
  int          ord_y [128];
  logic        ord_offered [LANES];

  // New data of a word that counts from the given cycle. Reads already accepted may see it or not,
  // and reads still offered must see it.
  task automatic order_word(input int s, input int w, input logic [63:0] data, input int x, input int y,
                            input int since, input int rule, input logic restore);
    ord_data[w] = data;
    ord_rule[w] = rule;
    ord_since[w] = since;
    ord_x[w] = x;
    ord_y[w] = y;
    if (restore) note_later_write(4'(s), 7'(w), data);
    for (int l = 0; l < LANES; l++) begin
      if (ord_offered[l] && rd_addr[l][6:0] == 7'(w)) begin
        rd_expect[l] = data;
        rd_rule[l] = rule;
        rd_since[l] = since;
        rd_x[l] = x;
        rd_y[l] = y;
      end
    end
  endtask

  // Queue a read that may follow up to ahead reads outstanding on its lane
  task automatic order_queue(input int w, input int ahead);
    if (ord_count == ORDER_QUEUE) begin
      ord_dropped++;
      return;
    end
    ord_queue[ord_count] = 7'(w);
    ord_queued[ord_count] = cycle;
    ord_ahead[ord_count] = ahead;
    ord_count++;
  endtask

  // Newest read that lane l may take, or -1, after dropping reads that waited too long. Only one read
  // that may follow others on its lane is taken per cycle.
  function automatic int order_pick(input int l, input logic follow_taken);
    int pick;
    int n;
    n = 0;
    for (int k = 0; k < ord_count; k++) begin
      if (cycle - ord_queued[k] <= ORDER_WINDOW) begin
        ord_queue[n] = ord_queue[k];
        ord_queued[n] = ord_queued[k];
        ord_ahead[n] = ord_ahead[k];
        n++;
      end else begin
        ord_dropped++;
      end
    end
    ord_count = n;
    pick = -1;
    for (int k = 0; k < ord_count; k++) begin
      if (rd_accepted[l] - rd_returned[l] <= ord_ahead[k] && !(follow_taken && ord_ahead[k] > 0)
          && (pick < 0 || ord_queued[k] > ord_queued[pick])) pick = k;
    end
    return pick;
  endfunction

  function automatic logic [6:0] order_take(input int k);
    logic [6:0] w;
    w = ord_queue[k];
    for (int n = k; n < ord_count - 1; n++) begin
      ord_queue[n] = ord_queue[n + 1];
      ord_queued[n] = ord_queued[n + 1];
      ord_ahead[n] = ord_ahead[n + 1];
    end
    ord_count--;
    return w;
  endfunction

  // Restores of row j of tile t that count from the given cycle, and reads of them
  task automatic order_restores(input int s, input int t, input int j, input int since, input int rule,
                                input int reads);
    ring_tile_t g;
    int count;
    g = ring_tile(t, s);
    count = restored_words(g, j);
    for (int c = 0; c < count; c++) begin
      order_word(s, (j % g.depth) * g.width + c, word_data(s, g.ox + c, g.oy + j), g.ox + c, g.oy + j, since,
                 rule, 1'b1);
    end
    for (int n = 0; n < reads && count > 0; n++) order_queue((j % g.depth) * g.width + (n + j) % count, 0);
  endtask

  // Leading restores of tile t, and reads spread over all of them
  task automatic order_lead(input int s, input int t, input int since, input int rule, input int reads);
    ring_tile_t g;
    int last;
    int words [$];
    g = ring_tile(t, s);
    last = whole_rows(g) < g.height ? whole_rows(g) : g.height - 1;
    for (int word = 0; word < 128; word++) shadow_known[s * 128 + word] = 1'b0;
    for (int j = 0; j <= last; j++) begin
      order_restores(s, t, j, since, rule, 0);
      for (int c = 0; c < restored_words(g, j); c++) words.push_back((j % g.depth) * g.width + c);
    end
    for (int n = 0; n < reads && words.size() > 0; n++) order_queue(words[n % words.size()], 3);
    if (verbose > 1) $display("trace cycle %0d: ring %0d tile %0d, %0d leading restores count from cycle %0d", cycle, s, t,
                              words.size(), since);
  endtask

  // Write every tile of one ring on lane wl, one word per cycle from write_delay cycles after its
  // command and with a pause of pair_pause cycles before every second written row, and read
  // restored words on all four lanes from the cycle in which they count as accepted: lead_reads
  // reads of a tile's leading restores, and row_reads reads of the next row's restores in and after
  // the cycle of each row's completing write. A tile whose rows are all restored has no write, and
  // the next tile's restores count from its own.
  task automatic order_agent(input int s, input int wl, input int write_delay, input int pair_pause,
                             input int lead_reads, input int row_reads);
    ring_tile_t g;
    int t;
    int j;
    int c;
    int w;
    int since;
    int prev_edge;
    int lead_edge;
    int first_row;
    int resume;
    int pick;
    int lane;
    logic follow_taken;
    logic placed;
    logic w_off;
    logic busy;
    logic lead_done [MAX_TILES];
    logic r_take [LANES];
    agents_running++;
    for (int n = 0; n < MAX_TILES; n++) lead_done[n] = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      ord_offered[l] = 1'b0;
      r_take[l] = 1'b0;
    end
    ord_count = 0;
    ord_dropped = 0;
    resume = 0;
    claim_lanes(4'(1 << wl), 4'hF);
    t = 0;
    prev_edge = -1;
    lead_edge = -1;
    placed = 1'b0;
    w_off = 1'b0;
    @(negedge clk_core);
    while (!core_abort) begin

      // Transfers taken at the last edge. A write is offered only with arr_wr_ready high, so it is taken.
      if (w_off) begin
        wr_valid[wl] = 1'b0;
        w_off = 1'b0;
        words_written++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (r_take[l]) begin
          rd_valid[l] = 1'b0;
          rd_rule[l] = 0;
          ord_offered[l] = 1'b0;
        end
      end

      // Leading restores of the tile, once it is accepted and the ring has the tile before it
      if (t < cmd_limit && !lead_done[t] && cmd_sent > t) begin
        since = cmd_accept_cycle[t] > prev_edge ? cmd_accept_cycle[t] : prev_edge;
        order_lead(s, t, since, since == cmd_accept_cycle[t] ? RULE_RESTORE_AFTER_COMMAND : RULE_RESTORE_AFTER_TILE,
                   lead_reads);
        lead_done[t] = 1'b1;
        lead_edge = since;
      end

      // First written word of the tile, or the next tile if every row is restored
      if (t < cmd_limit && lead_done[t] && !placed) begin
        g = ring_tile(t, s);
        j = whole_rows(g);
        first_row = j;
        c = g.rx;
        placed = 1'b1;
        rows_checked += j;
        if (j >= g.height) begin
          if (verbose > 0) $display("trace cycle %0d: ring %0d tile %0d restored whole", cycle, s, t);
          ring_done_cycle[t][s] = cycle;
          prev_edge = lead_edge;
          t++;
          placed = 1'b0;
        end
      end

      // Next word, and the restores that its acceptance lets count
      if (t < cmd_limit && placed && cycle >= cmd_accept_cycle[t] + write_delay && cycle >= resume && arr_wr_ready[wl]) begin
        w = (j % g.depth) * g.width + c;
        wr_valid[wl] = 1'b1;
        wr_addr[wl] = {4'(s), 7'(w)};
        wr_data[wl] = word_data(s, g.ox + c, g.oy + j);
        order_word(s, w, wr_data[wl], g.ox + c, g.oy + j, cycle, 0, 1'b0);
        w_off = 1'b1;
        if (c < g.width - 1) begin
          c++;
        end else if (j < g.height - 1) begin
          order_restores(s, t, j + 1, cycle, RULE_RESTORE_AFTER_ROW, row_reads);
          rows_checked++;
          j++;
          c = g.rx;
          if ((j - first_row) % 2 == 0) resume = cycle + 1 + pair_pause;
        end else begin
          rows_checked++;
          ring_done_cycle[t][s] = cycle;
          prev_edge = cycle;
          t++;
          placed = 1'b0;
          if (t < cmd_limit && cmd_sent > t) begin
            order_lead(s, t, cycle, RULE_RESTORE_AFTER_TILE, lead_reads);
            lead_done[t] = 1'b1;
            lead_edge = cycle;
          end
        end
      end

      // Queued reads, newest first, on the lanes that may take them, starting from a different lane
      // in each cycle
      follow_taken = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        lane = (k + cycle) % LANES;
        pick = ord_offered[lane] ? -1 : order_pick(lane, follow_taken);
        if (pick >= 0) begin
          if (ord_ahead[pick] > 0) follow_taken = 1'b1;
          w = order_take(pick);
          rd_valid[lane] = 1'b1;
          rd_addr[lane] = {4'(s), 7'(w)};
          rd_mode[lane] = READ_EXACT;
          rd_expect[lane] = ord_data[w];
          rd_rule[lane] = ord_rule[w];
          rd_since[lane] = ord_since[w];
          rd_x[lane] = ord_x[w];
          rd_y[lane] = ord_y[w];
          ord_offered[lane] = 1'b1;
        end
      end

      busy = t < cmd_limit || ord_count != 0 || w_off;
      for (int l = 0; l < LANES; l++) begin
        r_take[l] = ord_offered[l] && arr_rd_ready[l];
        if (ord_offered[l]) busy = 1'b1;
      end
      if (!busy) break;
      @(negedge clk_core);
    end
    for (int l = 0; l < LANES; l++) begin
      rd_valid[l] = 1'b0;
      rd_rule[l] = 0;
    end
    wr_valid[wl] = 1'b0;
    wait_reads(4'hF);
    release_lanes(4'(1 << wl), 4'hF);
    agents_running--;
  endtask

  // Offer each tile once the one before it is done and the block has been idle for gap cycles
  task automatic drive_commands_after_done(input int gap);
    logic taken;
    agents_running++;
    @(negedge clk_core);
    for (int t = 0; t < cmd_limit && !core_abort; t++) begin
      while (done_count < t && !core_abort) @(negedge clk_core);
      repeat (gap) @(negedge clk_core);
      cmd_data = tile_command(t);
      cmd_valid = 1'b1;
      forever begin
        taken = cmd_ready;
        @(negedge clk_core);
        if (taken || core_abort) break;
      end
      cmd_valid = 1'b0;
    end
    agents_running--;
  endtask

  // All four lanes fill their queues with writes of plain ring 4. One lane then writes the given
  // word of ring 0 as a plain write, and the given tile's command is accepted offset edges later.
  // The queues stay full until hold cycles after that edge, and the run's next tile is offered once
  // the command is taken.
  task automatic flood_plain_write(input int lane, input int offset, input int word, input int tile,
                                   input int hold, output int plain_edge);
    int count;
    int filler;
    logic stopping;
    logic took [LANES];
    logic cmd_took;
    claim_lanes(4'hF, 4'h0);
    for (int l = 0; l < LANES; l++) took[l] = 1'b0;
    cmd_took = 1'b0;
    plain_edge = -1;
    stopping = 1'b0;
    filler = 0;
    count = 0;
    @(negedge clk_core);
    while (!core_abort) begin
      for (int l = 0; l < LANES; l++) begin
        if (took[l]) wr_valid[l] = 1'b0;
        if (!wr_valid[l] && !stopping) begin
          if (l == lane && count >= 12 && plain_edge < 0) begin
            if (arr_wr_ready[l]) begin
              wr_valid[l] = 1'b1;
              wr_addr[l] = {4'd0, 7'(word)};
              wr_data[l] = {$urandom, $urandom};
              plain_edge = cycle;
              if (verbose > 0) $display("trace cycle %0d: plain write of ring 0 word %0d on lane %0d", cycle, word, l);
            end
          end else begin
            wr_valid[l] = 1'b1;
            wr_addr[l] = {4'd4, 7'(filler)};
            wr_data[l] = {$urandom, $urandom};
            filler = (filler + 1) % 128;
          end
        end
      end

      // Commands: the tile at the chosen edge, the next once it is taken
      if (cmd_took) cmd_valid = 1'b0;
      if (plain_edge >= 0 && cycle == plain_edge + offset && cmd_sent == tile) begin
        cmd_data = tile_command(tile);
        cmd_valid = 1'b1;
      end else if (cmd_sent > tile && cmd_sent < cmd_limit && !cmd_valid) begin
        cmd_data = tile_command(cmd_sent);
        cmd_valid = 1'b1;
      end
      if (cmd_sent > tile && cycle > cmd_accept_cycle[tile] + hold) stopping = 1'b1;
      if (stopping && cmd_sent == cmd_limit && !cmd_valid && arr_wr_valid == 4'b0) break;
      count++;
      for (int l = 0; l < LANES; l++) took[l] = wr_valid[l] && arr_wr_ready[l];
      cmd_took = cmd_valid && cmd_ready;
      @(negedge clk_core);
    end
    release_lanes(4'hF, 4'h0);
  endtask

  // The first tile's command is accepted while a plain write of ring 0's word W - 1, where its row 0
  // will end, waits in a full lane queue. The array then writes both tiles as usual, and the second
  // tile's restored words must hold what the first tile saved of its own row 0.
  task automatic queued_plain_write(input int lane, input int offset);
    ring_tile_t g;
    int plain_edge;
    frame++;
    cmd_limit = 2;
    clear_tiles();
    g = ring_tile(0, 0);
    flood_plain_write(lane, offset, g.width - 1, 0, 24, plain_edge);
    if (plain_edge >= 0 && cmd_sent > 0) begin
      $display("bench: rows, plain write of ring 0 word %0d on lane %0d at cycle %0d, command accepted at cycle %0d",
               g.width - 1, lane, plain_edge, cmd_accept_cycle[0]);
    end
    fork
      ring_agent(0, 4'b0001, 4'b0001, 0);
    join_none
    #0;
    wait_tiles(20000);
  endtask

  // Read one word on a lane under an ordering rule, with the cycle from which its data counts
  task automatic rule_read(input int l, input int s, input int word, input logic [63:0] expected, input int rule,
                           input int since, input int x, input int y);
    rd_rule[l] = rule;
    rd_since[l] = since;
    rd_x[l] = x;
    rd_y[l] = y;
    lane_read(l, s, word, READ_EXACT, expected);
    rd_rule[l] = 0;
  endtask

  // Read a restored word of the given tile at every edge from the one after its command, rotating
  // over the lanes
  task automatic restore_reads(input int tile, input int word, input int count);
    ring_tile_t g;
    int since;
    g = ring_tile(tile, 0);
    claim_lanes(4'h0, 4'hF);
    while (cmd_sent <= tile && !core_abort) @(negedge clk_core);
    since = cmd_accept_cycle[tile];
    for (int k = 0; k < count && !core_abort; k++) begin
      rule_read(k % LANES, 0, word, word_data(0, g.ox + word, g.oy), RULE_RESTORE_AFTER_PLAIN, since, g.ox + word,
                g.oy);
    end
    wait_reads(4'hF);
    release_lanes(4'h0, 4'hF);
  endtask

  // The first tile is written and done, so ring 0 is a plain memory again. One lane then writes
  // ring 0's word, which the second tile restores from the column halo, while all four lane queues
  // are full, and the second tile's command is accepted offset edges later. Reads of the word from
  // the edge after the command, and again once the queues have drained, must return the restore,
  // and the second tile must still complete.
  task automatic plain_write_before_restore(input int lane, input int offset, input int word);
    ring_tile_t g;
    int plain_edge;
    logic taken;
    frame++;
    cmd_limit = 2;
    clear_tiles();
    g = ring_tile(1, 0);

    // Write the first tile and wait for its done status
    @(negedge clk_core);
    cmd_data = tile_command(0);
    cmd_valid = 1'b1;
    forever begin
      taken = cmd_ready;
      @(negedge clk_core);
      if (taken || core_abort) break;
    end
    cmd_valid = 1'b0;
    ring_tile_rows(0, 0, 4'b0001, 4'b0001, 0);
    while (done_count < 1 && !core_abort) @(negedge clk_core);
    repeat (20) @(negedge clk_core);

    // Queue the plain write, offer the second tile, and read the word while the queues are full
    fork
      flood_plain_write(lane, offset, word, 1, 12, plain_edge);
      restore_reads(1, word, 8);
    join
    $display("bench: rows, plain write of ring 0 word %0d on lane %0d at cycle %0d, next tile accepted at cycle %0d",
             word, lane, plain_edge, cmd_accept_cycle[1]);
    if (cmd_accept_cycle[1] != plain_edge + offset) begin
      fail($sformatf("Tiles in flight: tile 1 offered for cycle %0d with no tile held, expected cmd_ready 1 there, accepted at cycle %0d",
                     plain_edge + offset, cmd_accept_cycle[1]));
    end

    // Read both restored words once the lanes are idle, then write the tile
    for (int c = 0; c < g.rx && !core_abort; c++) begin
      rule_read((lane + c) % LANES, 0, c, word_data(0, g.ox + c, g.oy), RULE_RESTORE_AFTER_PLAIN,
                cmd_accept_cycle[1], g.ox + c, g.oy);
    end
    wait_reads(4'hF);
    ring_tile_rows(0, 1, 4'b0001, 4'b0001, 0);
    wait_tiles(20000);
  endtask

  // Wait for the agents and then for every done status
  task automatic wait_tiles(input int limit_cycles);
    int start;
    start = cycle;
    @(negedge clk_core);
    while ((done_count < cmd_limit || agents_running > 0) && !core_abort) begin
      @(negedge clk_core);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("tiles not done after %0d cycles: %0d accepted, %0d done, %0d agents running",
                       limit_cycles, cmd_sent, done_count, agents_running));
        report_state();
        finish_run();
      end
    end
    wait_reads(4'hF);
  endtask

  task automatic report_state();
    for (int s = 0; s < layers; s++) begin
      $display("  stream %0d: tile %0d, %0d addresses left, as_valid %b as_ready %b", s, st_tile[s], st_left[s],
               as_valid[s], as_ready[s]);
    end
    for (int l = 0; l < LANES; l++) begin
      $display("  lane %0d: %0d writes, %0d reads accepted, %0d returned, wr_ready %b rd_ready %b", l,
               wr_accepted[l], rd_accepted[l], rd_returned[l], arr_wr_ready[l], arr_rd_ready[l]);
    end
  endtask

  // One ring of the sustained workload: lane wl writes the tile's rows, one word per cycle, and lane
  // rl reads back the first W - STEADY_PAUSE words of each completed row. The reads start
  // STEADY_PAUSE cycles after the row's last write and keep clear of the next one, because a read
  // waits while a write that completes a row is still in its lane queue. A write waits only until the
  // row that it overwrites has come back. With late set, only the rows that the tile overwrites
  // are read here, and late_rows reads the rest.
  localparam int STEADY_PAUSE = 4;

  int steady_reads_through [SLOTS][256];

  task automatic steady_tile(input int s, input int t, input int wl, input int rl, input logic late);
    ring_tile_t g;
    int wrow;
    int wcol;
    int rrow;
    int rcol;
    int reads;
    int read_rows;
    int base;
    int returned;
    int row_end;
    logic w_off;
    logic r_off;
    logic w_take;
    logic r_take;
    g = ring_tile(t, s);
    reads = g.width > STEADY_PAUSE ? g.width - STEADY_PAUSE : 1;
    read_rows = late ? (g.height > g.depth ? g.height - g.depth : 0) : g.height;
    for (int j = 0; j < g.height; j++) steady_reads_through[s][j] = (j + 1) * reads;
    claim_lanes(4'(1 << wl), 4'(1 << rl));
    for (int word = 0; word < 128; word++) shadow_known[s * 128 + word] = 1'b0;
    @(negedge clk_core);
    base = rd_returned[rl];
    wrow = 0;
    wcol = 0;
    rrow = 0;
    rcol = 0;
    row_end = -STEADY_PAUSE;
    w_off = 1'b0;
    r_off = 1'b0;
    while (!core_abort && (wrow < g.height || rrow < read_rows || w_off || r_off)) begin
      returned = rd_returned[rl] - base;

      // Next write, once the row that it overwrites has come back
      if (!w_off && wrow < g.height && (wrow < g.depth || returned >= steady_reads_through[s][wrow - g.depth])) begin
        wr_valid[wl] = 1'b1;
        wr_addr[wl] = {4'(s), 7'((wrow % g.depth) * g.width + wcol)};
        wr_data[wl] = word_data(s, g.ox + wcol, g.oy + wrow);
        w_off = 1'b1;
        if (wrow == g.height - 1 && wcol == g.width - 1) ring_done_cycle[t][s] = cycle;
      end

      // Next read, of a completed row, clear of the last row end
      if (!r_off && rrow < wrow && rrow < read_rows && cycle - row_end > STEADY_PAUSE) begin
        rd_valid[rl] = 1'b1;
        rd_addr[rl] = {4'(s), 7'((rrow % g.depth) * g.width + rcol)};
        rd_mode[rl] = READ_EXACT;
        rd_expect[rl] = word_data(s, g.ox + rcol, g.oy + rrow);
        r_off = 1'b1;
      end

      w_take = w_off && arr_wr_ready[wl];
      r_take = r_off && arr_rd_ready[rl];
      @(negedge clk_core);
      if (w_take) begin
        w_off = 1'b0;
        wr_valid[wl] = 1'b0;
        words_written++;
        if (wcol == g.width - 1) begin
          row_end = cycle - 1;
          row_end_edge[s] = row_end;
          rows_checked++;
          wrow++;
          wcol = 0;
        end else begin
          wcol++;
        end
      end
      if (r_take) begin
        r_off = 1'b0;
        rd_valid[rl] = 1'b0;
        if (rcol == reads - 1) begin
          rrow++;
          rcol = 0;
        end else begin
          rcol++;
        end
      end
    end
    wait_reads(4'(1 << rl));
    release_lanes(4'(1 << wl), 4'(1 << rl));
  endtask

  // Ring tiles whose late rows were read from the edge after the next command, and those read later
  // because their lane was busy
  int late_at_command = 0;
  int late_after_command = 0;
  int late_reads = 0;

  // Read the rows that ring s still holds of tile t once it is written, the first W - STEADY_PAUSE
  // words of each at one per cycle on lane rl, from the edge after tile t + 1's command
  task automatic late_rows(input int s, input int t, input int rl);
    ring_tile_t g;
    int first;
    int reads;
    int start;
    g = ring_tile(t, s);
    first = g.height > g.depth ? g.height - g.depth : 0;
    reads = g.width > STEADY_PAUSE ? g.width - STEADY_PAUSE : 1;

    // Wait for the next command and keep clear of the last row end
    while (!core_abort && t + 1 < cmd_limit && cmd_sent <= t + 1) @(negedge clk_core);
    while (!core_abort && cycle - row_end_edge[s] <= STEADY_PAUSE) @(negedge clk_core);
    claim_lanes(4'h0, 4'(1 << rl));
    start = cycle;
    if (t + 1 < cmd_limit) begin
      if (start == cmd_accept_cycle[t + 1] + 1) late_at_command++;
      else late_after_command++;
    end
    if (verbose > 0) $display("trace cycle %0d: ring %0d tile %0d, late reads of rows %0d to %0d on lane %0d", cycle, s, t,
                              first, g.height - 1, rl);

    // Offer the reads back to back
    for (int j = first; j < g.height && !core_abort; j++) begin
      for (int c = 0; c < reads && !core_abort; c++) begin
        lane_read(rl, s, (j % g.depth) * g.width + c, READ_EXACT, word_data(s, g.ox + c, g.oy + j));
        late_reads++;
      end
    end
    wait_reads(4'(1 << rl));
    release_lanes(4'h0, 4'(1 << rl));
  endtask

  task automatic steady_agent(input int s, input int wl, input int rl, input int start, input logic late);
    agents_running++;
    for (int t = 0; t < cmd_limit && !core_abort; t++) begin
      while (!core_abort && !(cmd_sent > t && cycle >= cmd_accept_cycle[t] + start)) @(negedge clk_core);
      if (core_abort) break;
      steady_tile(s, t, wl, rl, late);
      if (late) late_rows(s, t, rl);
    end
    agents_running--;
  endtask

  // Start the commands and one ring agent per ring. Lane plan 0 gives ring s lane s mod 4, plan 1
  // adds the lane two further on for reads, plan 3 streams whole tiles (ring_stream_agent), plan 4
  // writes them one word per cycle from SLOTS + 12 cycles after each command with reads on the next
  // lane (steady_agent, and AGENT_LATE holds back the reads of each tile's last rows until the next
  // command), and any other plan is the lane set of every ring.
  task automatic start_group(input int tiles, input int lane_plan, input int options, input int gap_max);
    cmd_limit = tiles;
    clear_tiles();
    fork
      drive_commands(gap_max);
    join_none
    for (int s = 0; s < layers - 1; s++) begin
      automatic int ring = s;
      automatic logic [3:0] lanes = lane_plan <= 1 ? 4'(1 << (s % LANES)) : 4'(lane_plan);
      automatic logic [3:0] read_lanes = lane_plan == 1 ? lanes | 4'(1 << ((s + 2) % LANES)) : lanes;
      if (lane_plan == 3) begin
        fork
          ring_stream_agent(ring);
        join_none
      end else if (lane_plan == 4) begin
        fork
          steady_agent(ring, ring % LANES, (ring + 1) % LANES, SLOTS + 12, (options & AGENT_LATE) != 0);
        join_none
      end else begin
        fork
          ring_agent(ring, lanes, read_lanes, options);
        join_none
      end
    end
    #0;
  endtask

  // Run the tiles of the selected group to their last done status
  task automatic run_group(input int tiles, input int lane_plan, input int options, input int gap_max,
                           input int limit_cycles);
    start_group(tiles, lane_plan, options, gap_max);
    wait_tiles(limit_cycles);
  endtask

  // Wait a few cycles for agents that saw core_abort
  task automatic settle_after_abort();
    while (agents_running > 0) @(negedge clk_core);
    drop_all_inputs();
    for (int l = 0; l < LANES; l++) begin
      wr_claim[l] = 1'b0;
      rd_claim[l] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // 1. Sustained workload and the idle window
  task automatic test_workload();
    real busy_start;
    real busy_end;
    real idle_start;
    select_program(0);
    load_program();
    $display("bench: workload loaded, %0d layers, %0d tiles", layers, prog_tiles);
    max_read_latency = 16;
    measuring = 1'b1;
    grant_check = 1'b1;
    run_group(prog_tiles, 4, 0, 0, 200000);
    measuring = 1'b0;
    grant_check = 1'b0;
    busy_start = cmd_accept_ns[0];
    busy_end = $realtime;
    $display("bench: workload done, %0d rows checked, %0d reads checked", rows_checked, reads_checked);
    $display("FIGURE stream_issue_permille %0d", issue_cycles == 0 ? 0 : (issue_addresses * 1000) / issue_cycles);
    $display("FIGURE cmd_to_addr_cycles %0d", cmd_to_addr_max);
    check_grants();
    $display("FIGURE tile_gap_cycles %0d", tile_gap_max);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    if (issue_addresses != issue_cycles) fail("streams do not issue one address per cycle inside a tile");
    if (cmd_to_addr_max > SLOTS + 8) fail($sformatf("first address %0d cycles after the command", cmd_to_addr_max));

    // Idle: clk_core running, no tile and no array traffic
    repeat (40) @(negedge clk_core);
    idle_start = $realtime;
    #2100;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // 2. Registers over APB
  task automatic test_apb();
    logic [31:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] rdata;
    int result;
    select_program(0);

    // Reset values, then every register written once
    $display("bench: apb reset values");
    check_all_registers();
    for (int n = 0; n < prog_writes; n++) begin
      address = image[write_base() + 2 * n];
      apb_write(address[11:0], image[write_base() + 2 * n + 1], 4'hF);
    end
    $display("bench: apb read back after %0d writes", prog_writes);
    check_all_registers();

    // Byte strobes on every mapped register
    $display("bench: apb strobes");
    for (int k = 0; k < 3; k++) begin
      for (int index = 0; index < 'h40 + 16 * SLOTS; index++) begin
        if (index >= 4 && index < 'h40) continue;
        data = $urandom;
        strobe = 4'($urandom_range(15));
        if ((index - 'h40) % 16 == 0 && data[3:0] == 0) data[3:0] = 4'h5;
        apb_write(12'(index * 4), data, strobe);
      end
      check_all_registers();
    end

    // KSPAN for every kernel size and dilation, and ignored writes to it
    $display("bench: apb kspan");
    for (int size = 1; size < 16; size += 2) begin
      for (int dil = 1; dil < 16; dil += 3) begin
        apb_write(12'h100 + 12'h40 * 12'(size % SLOTS), 32'(size | dil << 4 | 3 << 8), 4'h1);
        apb_write(12'h128 + 12'h40 * 12'(size % SLOTS), 32'hFFFF_FFFF, 4'hF);
        apb_check_read(12'h128 + 12'h40 * 12'(size % SLOTS));
      end
    end

    // LAST_SLOT at or above SLOTS reads back as written
    apb_write(12'h000, 32'h0000_000C, 4'hF);
    apb_check_read(12'h000);

    // SLOT_ERR set by an absent slot, cleared by writing one
    $display("bench: apb slot_err");
    absent_slot_access(9);
    repeat (50) @(negedge clk_core);
    apb_check_read(12'h004);
    apb_write(12'h004, 32'h0000_0002, 4'h2);
    apb_check_read(12'h004);
    apb_write(12'h004, 32'h0000_0000, 4'hF);
    apb_check_read(12'h004);
    apb_write(12'h004, 32'hFFFF_FFFF, 4'hF);
    apb_check_read(12'h004);
    if (slot_err_model) fail("bench model of SLOT_ERR not cleared");

    // Back-to-back accesses
    for (int n = 0; n < 8; n++) begin
      apb_access(1'b0, 12'h008, 32'h0, 4'h0, rdata, result);
      if (result != 0 || rdata != reg_model[2]) fail("back-to-back APB read returns wrong data");
    end
    $display("bench: apb accesses take up to %0d pclk cycles", apb_cycles_max);

    // BUSY while a tile is in flight
    $display("bench: apb busy");
    select_program(1);
    load_program();
    done_mode = 2'd2;
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands(0);
    join_none
    while (cmd_sent == 0) @(negedge clk_core);
    repeat (200) @(negedge clk_core);
    apb_check_read(12'h004);
    if (!(cmd_sent > done_count)) fail("bench expected a tile in flight");
    done_mode = 2'd0;
    wait_tiles(20000);
    apb_check_read(12'h004);
  endtask

  // Array access to a slot that does not exist
  task automatic absent_slot_access(input int slot);
    claim_lanes(4'b0001, 4'b0010);
    lane_write(0, slot, 5, 64'h0123_4567_89AB_CDEF);
    lane_read(1, slot, 5, READ_EXACT, '0);
    lane_read(1, slot, 6, READ_EXACT, '0);
    wait_reads(4'b0010);
    release_lanes(4'b0001, 4'b0010);
  endtask

  // 3. Address streams against the model, with random as_ready
  task automatic test_streams();
    for (int p = 0; p < programs; p++) begin
      select_program(p);
      load_program();
      $display("bench: streams group %0d, %0d layers, %0d tiles", p, layers, prog_tiles);
      if (p == 4) begin

        // Hold the stream nearest its end, so that cmd_ready must rise on its count alone
        start_group(prog_tiles, 0, 0, 0);
        fork
          stall_near_end();
        join_none
        #0;
        wait_tiles(200000);
        continue;
      end
      for (int s = 0; s < SLOTS; s++) as_mode[s] = 2'd1;
      as_chance = 60 + 15 * (p % 3);
      done_mode = 2'd1;
      done_chance = 50;
      run_group(prog_tiles, 0, 0, 20, 200000);
      for (int s = 0; s < SLOTS; s++) as_mode[s] = 2'd0;
      done_mode = 2'd0;
    end
  endtask

  // Row procedure for each halo group: 0 one lane, 1 fast rows on two read lanes, 2 whole tiles
  function automatic int halo_mode(input int group_number);
    case (group_number)
      0, 6, 7, 8, 9: return 0;
      1, 4: return 1;
      default: return 2;
    endcase
  endfunction

  task automatic stall_near_end();
    int held;
    agents_running++;
    for (int t = 0; t < cmd_limit && !core_abort; t++) begin
      held = -1;
      while (held < 0 && !core_abort && done_count <= t) begin
        for (int s = 0; s < layers; s++) begin
          if (held < 0 && st_tile[s] == t && st_left[s] >= 3 && st_left[s] <= SLOTS) held = s;
        end
        if (held < 0) @(negedge clk_core);
      end
      if (held >= 0) begin
        as_mode[held] = 2'd2;
        repeat (40) @(negedge clk_core);
        as_mode[held] = 2'd0;
      end
    end
    agents_running--;
  endtask

  // 4. Halos, corners and recomputed halos
  task automatic test_halos();
    for (int p = 0; p < programs; p++) begin
      select_program(p);
      load_program();
      $display("bench: halos group %0d, %0d layers, %0d tiles", p, layers, prog_tiles);
      case (halo_mode(p))
        0: run_group(prog_tiles, 0, AGENT_EARLY_RESTORE, 0, 200000);
        1: run_group(prog_tiles, 1, AGENT_FAST | AGENT_EARLY_RESTORE | AGENT_INTERLEAVE, 0, 200000);
        default: run_group(prog_tiles, 3, 0, 0, 200000);
      endcase
      $display("bench: halos group %0d done, %0d rows checked", p, rows_checked);
    end
  endtask

  // 5. Several lanes on one ring, and lane ordering cases
  task automatic test_lanes();
    select_program(0);
    load_program();
    $display("bench: lanes, two lanes on each ring");
    cmd_limit = prog_tiles;
    clear_tiles();
    max_read_latency = 200;
    fork
      drive_commands(0);
      lanes_tile_agent(0, 2);
      lanes_tile_agent(1, 2);
      plain_agent(layers - 1, 60, 4'b1000, 4'b0100);
    join_none
    #0;
    wait_tiles(200000);
    $display("bench: lanes, %0d reads checked, latency up to %0d", reads_checked, read_latency_max);
    plain_tests();

    // Every lane completes rows of every halo ring, with the next row's restored words read on
    // the other lanes from the same cycle on, and rows whose restores lag behind their last word
    select_program(1);
    load_program();
    $display("bench: lanes, row ends on every lane, %0d layers, %0d tiles", layers, prog_tiles);
    run_group(prog_tiles, 15, AGENT_EARLY_RESTORE | AGENT_RUSH, 0, 200000);
    $display("bench: lanes, row ends done, %0d rows checked", rows_checked);
    select_program(2);
    load_program();
    $display("bench: lanes, last words ahead of their restores, %0d layers, %0d tiles", layers, prog_tiles);
    run_group(prog_tiles, 15, AGENT_EARLY_RESTORE | AGENT_RUSH, 0, 200000);
    $display("bench: lanes, last words ahead done, %0d rows checked", rows_checked);

    // Write every halo ring's rows without pause, rings 0 and 4 at once on the cache that they
    // share, so that a row's restores still wait behind saves after its last word
    $display("bench: lanes, restores behind saves, %0d layers, %0d tiles", layers, prog_tiles);
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands(0);
      lag_agent(0, 0, 1);
      lag_agent(4, 1, 0);
      lag_agent(1, 2, 3);
      lag_agent(2, 3, 2);
      lag_agent(3, 2, 3);
    join_none
    #0;
    wait_tiles(200000);
    $display("bench: lanes, restores behind saves done, %0d next-row restored words read", lag_reads);
    if (lag_reads == 0) fail("no restored word of a next row was read after its row's last word");
  endtask

  // A read that waits for its ring's read port while another lane's write to its word arrives.
  // Lanes 1 and 2 keep the port busy, so the read is granted in some cycle after the write is
  // accepted, and either data may return, but never a word read and written at one edge.
  task automatic read_meets_late_write();
    logic [63:0] value;
    for (int ring = 0; ring < SLOTS; ring++) begin
      for (int delay = 0; delay < 6; delay++) begin
        for (int reader = 0; reader < LANES; reader++) begin
          automatic int read_lane = reader;
          automatic int write_lane = (reader + 3) % LANES;
          automatic int busy_first = (reader + 1) % LANES;
          automatic int busy_second = (reader + 2) % LANES;
          automatic int target = ring;
          automatic int word = 70 + delay;
          automatic int wait_cycles = delay;
          value = {$urandom, $urandom};
          lane_write(write_lane, target, word, value);
          fork
            for (int k = 0; k < 8; k++) lane_read(busy_first, target, 2 * k, READ_SHADOW, '0);
            for (int k = 0; k < 8; k++) lane_read(busy_second, target, 2 * k + 1, READ_SHADOW, '0);
            begin
              @(negedge clk_core);
              lane_read(read_lane, target, word, READ_SHADOW, '0);
            end
            begin
              repeat (1 + wait_cycles) @(negedge clk_core);
              lane_write(write_lane, target, word, ~value);
            end
          join
          wait_reads(4'hF);
        end
      end
    end
  endtask

  // Ring agent that alternates two-lane and four-lane rows, interleaved reads and early restores
  task automatic lanes_tile_agent(input int s, input int pairs);
    logic [31:0] size;
    int height;
    logic [3:0] wr_set;
    logic [3:0] rd_set;
    agents_running++;
    for (int t = 0; t < cmd_limit && !core_abort; t++) begin
      while (!core_abort && !(cmd_sent > t && cycle >= cmd_accept_cycle[t] + SLOTS + 10
                              && stream_first_seen[t][s+1] >= 0 && cycle >= stream_first_seen[t][s+1] + 2)) begin
        @(negedge clk_core);
      end
      size = ring_field(t, s, 0);
      height = size[31:16];
      for (int j = 0; j < height && !core_abort; j++) begin
        case ((t + j) % 3)
          0: begin wr_set = s == 0 ? 4'b0011 : 4'b1100; rd_set = s == 0 ? 4'b1100 : 4'b0011; end
          1: begin wr_set = 4'b1111; rd_set = 4'b1111; end
          default: begin wr_set = s == 0 ? 4'b0101 : 4'b1010; rd_set = 4'b1111; end
        endcase
        ring_row(s, t, j, wr_set, rd_set, AGENT_INTERLEAVE | AGENT_EARLY_RESTORE);
      end
    end
    agents_running--;
  endtask

  // One lane's writes of four shared words of one ring, back to back
  task automatic lane_word_burst(input int lane, input int ring);
    agents_running++;
    for (int k = 0; k < 24; k++) lane_write(lane, ring, 60 + (k + lane) % 4, {$urandom, $urandom});
    agents_running--;
  endtask

  // One lane's writes or reads of one ring, back to back
  task automatic lane_burst(input int lane, input int ring, input logic write);
    agents_running++;
    for (int k = 0; k < 24; k++) begin
      if (write) lane_write(lane, ring, 4 * k + lane, {$urandom, $urandom});
      else lane_read(lane, ring, 4 * ((k + 5) % 24) + (lane + 1) % 4, READ_SHADOW, '0);
    end
    agents_running--;
  endtask

  // Four lanes write and read four rings back to back, one lane per ring in each direction. Each
  // ring takes one write and one read per cycle, so every offer must be taken in its cycle and every
  // read must return at the minimum latency.
  task automatic ring_rate(input int shift);
    int ring [LANES];
    for (int l = 0; l < LANES; l++) ring[l] = (l + shift) % SLOTS;
    claim_lanes(4'hF, 4'hF);
    repeat (20) @(negedge clk_core);
    exact_latency = 1'b1;
    for (int n = 0; n < 48; n++) begin
      for (int l = 0; l < LANES; l++) begin
        if (n < 32) begin
          if (!arr_wr_ready[l]) fail($sformatf("ring %0d does not take a write per cycle from lane %0d", ring[l], l));
          wr_valid[l] = 1'b1;
          wr_addr[l] = {4'(ring[l]), 7'(n)};
          wr_data[l] = {$urandom, $urandom};
        end else begin
          wr_valid[l] = 1'b0;
        end
        if (n >= 16) begin
          if (!arr_rd_ready[l]) fail($sformatf("ring %0d does not take a read per cycle from lane %0d", ring[l], l));
          rd_valid[l] = 1'b1;
          rd_addr[l] = {4'(ring[l]), 7'(n - 16)};
          rd_mode[l] = READ_SHADOW;
        end
      end
      @(negedge clk_core);
    end
    drop_all_inputs();
    wait_reads(4'hF);
    exact_latency = 1'b0;
    release_lanes(4'hF, 4'hF);
  endtask

  // Plain memory: ordering cases with no tile in flight
  task automatic plain_tests();
    logic [63:0] value;
    logic [63:0] values [LANES];
    logic [3:0] left;
    $display("bench: plain memory ordering");
    plain_agent(0, 40, 4'b0011, 4'b1100);
    plain_agent(5, 40, 4'b1111, 4'b1111);
    claim_lanes(4'hF, 4'hF);
    @(negedge clk_core);

    // Same-cycle write and read of one word on two lanes
    for (int k = 0; k < 8; k++) begin
      value = {$urandom, $urandom};
      while (!(arr_wr_ready[k % 4] && arr_rd_ready[(k + 1) % 4])) @(negedge clk_core);
      wr_valid[k % 4] = 1'b1;
      wr_addr[k % 4] = {4'(k % SLOTS), 7'(k * 9)};
      wr_data[k % 4] = value;
      rd_valid[(k + 1) % 4] = 1'b1;
      rd_addr[(k + 1) % 4] = {4'(k % SLOTS), 7'(k * 9)};
      rd_mode[(k + 1) % 4] = READ_EXACT;
      rd_expect[(k + 1) % 4] = value;
      @(negedge clk_core);
      wr_valid[k % 4] = 1'b0;
      rd_valid[(k + 1) % 4] = 1'b0;
    end
    wait_reads(4'hF);

    // Two and then four lanes write one word in the same cycle; the highest lane's data stays
    for (int k = 0; k < 6; k++) begin
      logic [3:0] writers;
      writers = k < 3 ? 4'(3 << k) : 4'hF;
      while ((arr_wr_ready & writers) != writers) @(negedge clk_core);
      for (int l = 0; l < LANES; l++) begin
        if (writers[l]) begin
          wr_valid[l] = 1'b1;
          wr_addr[l] = {4'(k % SLOTS), 7'(90 + k)};
          wr_data[l] = {$urandom, $urandom};
        end
      end
      @(negedge clk_core);
      for (int l = 0; l < LANES; l++) wr_valid[l] = 1'b0;
      lane_read(k % 4, k % SLOTS, 90 + k, READ_SHADOW, '0);
    end
    wait_reads(4'hF);

    // Read in the cycle after a write of the same word on another lane
    for (int k = 0; k < 8; k++) begin
      lane_write(k % 4, (7 - k) % SLOTS, 100 + k, {$urandom, $urandom});
      lane_read((k + 2) % 4, (7 - k) % SLOTS, 100 + k, READ_SHADOW, '0);
    end
    wait_reads(4'hF);

    // Four lanes read one word in the same cycle
    for (int k = 0; k < 4; k++) begin
      while (arr_rd_ready != 4'hF) @(negedge clk_core);
      for (int l = 0; l < LANES; l++) begin
        rd_valid[l] = 1'b1;
        rd_addr[l] = {4'((7 - k) % SLOTS), 7'(100 + k)};
        rd_mode[l] = READ_SHADOW;
      end
      @(negedge clk_core);
      for (int l = 0; l < LANES; l++) rd_valid[l] = 1'b0;
    end
    wait_reads(4'hF);

    // Writes on four lanes to four rings back to back, then all read back on other lanes
    for (int k = 0; k < 64; k++) begin
      left = 4'hF;
      for (int l = 0; l < LANES; l++) begin
        values[l] = {$urandom, $urandom};
        wr_valid[l] = 1'b1;
        wr_addr[l] = {4'((l + 4 * (k % 2)) % SLOTS), 7'(k)};
        wr_data[l] = values[l];
      end
      while (left != 0) begin
        logic [3:0] take;
        take = left & arr_wr_ready;
        @(negedge clk_core);
        left = left & ~take;
        for (int l = 0; l < LANES; l++) begin
          if (take[l]) wr_valid[l] = 1'b0;
        end
      end
    end
    for (int k = 0; k < 64; k++) begin
      left = 4'hF;
      for (int l = 0; l < LANES; l++) begin
        rd_valid[l] = 1'b1;
        rd_addr[l] = {4'(((l + 1) % 4 + 4 * (k % 2)) % SLOTS), 7'(k)};
        rd_mode[l] = READ_SHADOW;
      end
      while (left != 0) begin
        logic [3:0] take;
        take = left & arr_rd_ready;
        @(negedge clk_core);
        left = left & ~take;
        for (int l = 0; l < LANES; l++) begin
          if (take[l]) rd_valid[l] = 1'b0;
        end
      end
    end
    wait_reads(4'hF);

    // Four lanes on one ring fill their queues, so every ready must fall
    for (int ring = 0; ring < SLOTS; ring++) begin
      for (int l = 0; l < LANES; l++) begin
        wr_ready_fell[l] = 1'b0;
        rd_ready_fell[l] = 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        automatic int lane = l;
        automatic int target = ring;
        fork
          lane_burst(lane, target, 1'b1);
        join_none
      end
      #0;
      while (agents_running > 0) @(negedge clk_core);
      for (int l = 0; l < LANES; l++) begin
        automatic int lane = l;
        automatic int target = ring;
        fork
          lane_burst(lane, target, 1'b0);
        join_none
      end
      #0;
      while (agents_running > 0) @(negedge clk_core);
      wait_reads(4'hF);
      for (int l = 0; l < LANES; l++) begin
        if (!wr_ready_fell[l]) fail($sformatf("arr_wr_ready[%0d] never falls with four lanes writing ring %0d", l, ring));
        if (!rd_ready_fell[l]) fail($sformatf("arr_rd_ready[%0d] never falls with four lanes reading ring %0d", l, ring));
      end
    end

    // Four lanes write the same four words of one ring back to back, so that a write is accepted
    // while older writes to its word still wait on other lanes, then all four read them at once
    for (int ring = 1; ring < SLOTS; ring += 3) begin
      for (int l = 0; l < LANES; l++) begin
        automatic int lane = l;
        automatic int target = ring;
        fork
          lane_word_burst(lane, target);
        join_none
      end
      #0;
      while (agents_running > 0) @(negedge clk_core);
      for (int k = 0; k < 4; k++) begin
        while (arr_rd_ready != 4'hF) @(negedge clk_core);
        for (int l = 0; l < LANES; l++) begin
          rd_valid[l] = 1'b1;
          rd_addr[l] = {4'(ring), 7'(60 + (k + l) % 4)};
          rd_mode[l] = READ_SHADOW;
        end
        @(negedge clk_core);
        for (int l = 0; l < LANES; l++) rd_valid[l] = 1'b0;
      end
      wait_reads(4'hF);
    end

    $display("bench: plain memory, reads that meet a later write");
    read_meets_late_write();

    // An absent slot on every lane and queue entry touches no ring, in particular not the slot 8 below it
    for (int n = 0; n < 6 * LANES; n++) begin
      automatic int l = n % LANES;
      lane_write(l, l + 1, 40 + l, {$urandom, $urandom});
      lane_write(l, l + 9, 40 + l, {$urandom, $urandom});
      lane_read((l + 1) % 4, l + 1, 40 + l, READ_SHADOW, '0);
      lane_read(l, l + 12, 40 + l, READ_EXACT, '0);
      lane_write(l, SLOTS + l % (16 - SLOTS), 41 + l, {$urandom, $urandom});
      lane_read((l + 2) % 4, SLOTS + l % (16 - SLOTS), 41 + l, READ_EXACT, '0);
      lane_read((l + 3) % 4, l, 41 + l, READ_SHADOW, '0);
    end
    wait_reads(4'hF);
    release_lanes(4'hF, 4'hF);
    plain_agent(SLOTS - 1, 40, 4'b1111, 4'b1111);

    // One lane on each ring in each direction, every lane on every ring in turn
    for (int shift = 0; shift < SLOTS; shift++) ring_rate(shift);

    // Absent slots: zero data and SLOT_ERR
    absent_slot_access(8);
    absent_slot_access(15);
    repeat (50) @(negedge clk_core);
    apb_check_read(12'h004);
    if (!slot_err_model) fail("bench model of SLOT_ERR not set");
    apb_write(12'h004, 32'h0000_0002, 4'h1);
    apb_check_read(12'h004);
  endtask

  // 6. Core reset alone, with ring reads as the first accesses after it, among absent-slot accesses,
  // in traffic, in each cycle after a ring's first corner write, and in every core cycle of an APB
  // access
  task automatic test_core_reset();
    logic [31:0] rdata;
    logic [31:0] halo;
    int result;
    int span;
    select_program(0);

    // Core reset alone while idle, with descriptors loaded
    load_program();
    repeat (50) @(negedge clk_core);
    $display("bench: core reset while idle");
    core_reset(0.5 * period_ns, core_reset_ns);
    core_abort = 1'b0;
    check_all_registers();
    $display("bench: ring words kept over a core reset, read first after it");
    rings_kept_over_core_reset();
    $display("bench: core reset among absent-slot accesses");
    core_reset_among_slot_errors();
    for (int k = 0; k < 6; k++) begin
      load_program();
      $display("bench: core reset %0d in traffic", k);
      traffic_then_core_reset($urandom_range(700, 60));
      if (k % 2 == 0) check_all_registers();
      if (k == 1) check_first_cycle_after_core_reset();

      // The first two tiles again on a new frame, so that state left over from before the reset shows
      frame++;
      load_program();
      run_group(2, k % 2 ? 3 : 0, 0, 0, 50000);
    end

    // Core reset while each halo ring saves its first corner words
    load_program();
    for (int s = 0; s < layers - 1; s++) begin
      halo = ring_field(0, s, 2);
      if (halo[23:16] == 0 || halo[31:24] == 0) continue;
      $display("bench: core reset sweep over %0d cycles after ring %0d's first corner write", CORNER_SWEEP, s);
      for (int delay = 0; delay < CORNER_SWEEP; delay++) reset_after_corner_write(s, delay);
    end

    // Normal operation after a reset
    load_program();
    run_group(prog_tiles, 0, 0, 0, 100000);
    $display("bench: tiles after core resets done");

    // Core reset in every core cycle of an APB read and of an APB write
    span = apb_core_span();
    $display("bench: core reset sweep over %0d core cycles of an APB access", span);
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k <= span; k++) apb_access_with_core_reset(write, k, 1'b0);
    end
    check_all_registers();

    $display("bench: core reset in test_mode");
    test_mode_core_reset();
  endtask

  // Every ring keeps its words over a core reset (TSU interface specification, section Reset of one
  // domain alone). The first accesses after the reset are reads, one at a time, with no write,
  // restore or command since the reset, so none has anything to wait for and each must return at
  // the minimum latency. A read that has not returned well after it ends the run.
  task automatic rings_kept_over_core_reset();
    logic [63:0] value [SLOTS];
    int l;
    int start;
    claim_lanes(4'hF, 4'hF);
    @(negedge clk_core);
    for (int s = 0; s < SLOTS; s++) begin
      value[s] = {$urandom, $urandom};
      lane_write(s % LANES, s, 120 + s, value[s]);
    end
    for (int s = 0; s < SLOTS; s++) lane_read((s + 2) % LANES, s, 120 + s, READ_EXACT, value[s]);
    wait_reads(4'hF);
    repeat (10) @(negedge clk_core);
    core_reset(0.5 * period_ns, core_reset_ns);
    core_abort = 1'b0;

    // Idle long enough for every unit's clock to stop
    repeat (20) @(negedge clk_core);
    exact_latency = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      l = (s + 1) % LANES;
      lane_read(l, s, 120 + s, READ_EXACT, value[s]);
      start = cycle;
      while (rd_returned[l] < rd_accepted[l] && cycle - start < 4 * MIN_READ_LATENCY) @(negedge clk_core);
      if (rd_returned[l] < rd_accepted[l]) begin
        fail($sformatf("lane %0d read of ring %0d, the first access after a core reset, has not returned %0d cycles after it was taken",
                       l, s, cycle - start + 1));
        finish_run();
      end
    end
    exact_latency = 1'b0;
    release_lanes(4'hF, 4'hF);
  endtask

  // A core reset clears STATUS.SLOT_ERR with every other core register (section Reset of one domain
  // alone). Writes and reads to absent slots are offered on every lane in every cycle until the pin
  // falls, and withdrawn while the reset holds, so that no access is taken after it and SLOT_ERR
  // must read zero.
  task automatic core_reset_among_slot_errors();
    claim_lanes(4'hF, 4'hF);
    @(negedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      wr_valid[l] = 1'b1;
      wr_addr[l] = {4'(SLOTS + l % (16 - SLOTS)), 7'(l)};
      wr_data[l] = {$urandom, $urandom};
      rd_valid[l] = 1'b1;
      rd_addr[l] = {4'(SLOTS + (l + 1) % (16 - SLOTS)), 7'(l)};
      rd_mode[l] = READ_EXACT;
      rd_expect[l] = '0;
    end
    repeat (30) @(negedge clk_core);
    @(posedge clk_core);
    #(0.5 * period_ns);
    fork
      core_reset_now(core_reset_ns);
      begin
        #(0.25 * period_ns);
        drop_all_inputs();
      end
    join
    core_abort = 1'b0;
    release_lanes(4'hF, 4'hF);

    // Read STATUS once the reset has surely ended in pclk
    while ($realtime < core_rise_ns + 3.0 * period_ns + 4.0 * PCLK_PERIOD) @(negedge pclk);
    apb_check_read(12'h004);
  endtask

  localparam int CORNER_SWEEP = 12;

  // Core reset a given number of cycles after the first corner write of tile 0 on one ring. The
  // first two tiles then run on a new frame, and the second one reads back the column halo that
  // the first saved after the reset, which differs from every word saved before it.
  task automatic reset_after_corner_write(input int ring, input int delay);
    int start;
    for (int s = 0; s < SLOTS; s++) corner_write_cycle[s] = -1;
    start_group(1, 0, 0, 0);
    start = cycle;

    // Look just after each falling edge, once the ring agent has noted its writes
    while (corner_write_cycle[ring] < 0 && cycle - start < 20000) begin
      @(negedge clk_core);
      #(0.1 * period_ns);
    end
    if (corner_write_cycle[ring] < 0) fail($sformatf("ring %0d never writes a corner word", ring));

    // Assert the pin so that its first edge is the given number of edges after the write's
    #(delay * period_ns);
    if (verbose > 0) $display("trace cycle %0d: core reset seen %0d edges after ring %0d's corner write",
                              cycle, delay + 1, ring);
    core_reset_now(core_reset_ns);
    settle_after_abort();
    core_abort = 1'b0;

    // Start a new frame
    frame++;
    load_program();
    run_group(2, 0, 0, 0, 50000);
  endtask

  // In test_mode the pin resets the core directly, so the ports are ready after the first edge
  task automatic test_mode_core_reset();
    @(negedge clk_core);
    test_mode = 1'b1;
    core_reset(0.5 * period_ns, core_reset_ns);
    @(posedge clk_core);
    @(negedge clk_core);
    assert (cmd_ready && arr_wr_ready == 4'hF && arr_rd_ready == 4'hF)
    else fail($sformatf("ports not ready at the first edge after a core reset in test_mode: cmd_ready %b wr_ready %b rd_ready %b",
                        cmd_ready, arr_wr_ready, arr_rd_ready));
    core_abort = 1'b0;
    check_all_registers();

    // Tiles run as in the functional mode
    load_program();
    run_group(2, 0, 0, 0, 50000);
    @(negedge clk_core);
    test_mode = 1'b0;
  endtask

  // Core cycles that an APB access takes
  function automatic int apb_core_span();
    return int'((apb_cycles_max + 3) * PCLK_PERIOD / period_ns) + 2;
  endfunction

  // Tiles, lanes and APB busy, then a core reset at a random point of a cycle
  task automatic traffic_then_core_reset(input int delay);
    for (int s = 0; s < SLOTS; s++) as_mode[s] = 2'd1;
    as_chance = 70;
    start_group(prog_tiles, 0, 0, 0);
    fork
      plain_agent(layers - 1, 1000, 4'b0100, 4'b1000);
      apb_background(delay);
    join_none
    repeat (delay) @(negedge clk_core);
    core_reset($urandom_range(90) * period_ns / 100.0 + 0.05 * period_ns, core_reset_ns);
    settle_after_abort();
    while (apb_busy) @(posedge pclk);
    for (int s = 0; s < SLOTS; s++) as_mode[s] = 2'd0;
    core_abort = 1'b0;
  endtask

  logic apb_busy = 1'b0;

  // APB reads of the descriptors while the core runs
  task automatic apb_background(input int cycles);
    apb_busy = 1'b1;
    for (int n = 0; n < cycles / 4; n++) begin
      apb_check_read(12'h100 + 12'(4 * ($urandom_range(9))));
      if (core_abort) break;
    end
    apb_busy = 1'b0;
  endtask

  // Transfers offered in the first cycle after a core reset, none lost
  task automatic check_first_cycle_after_core_reset();
    logic [63:0] value;
    logic taken;
    value = {$urandom, $urandom};
    core_reset(0.3 * period_ns, core_reset_ns);

    // Offered from the moment the pin rises
    wr_valid[2] = 1'b1;
    wr_addr[2] = {4'd3, 7'd77};
    wr_data[2] = value;
    rd_valid[1] = 1'b1;
    rd_addr[1] = {4'd4, 7'd78};
    rd_mode[1] = READ_ANY;
    forever begin
      taken = arr_wr_ready[2];
      @(negedge clk_core);
      @(negedge clk_core);
      if (taken) break;
    end
    wr_valid[2] = 1'b0;
    while (!arr_rd_ready[1]) @(negedge clk_core);
    @(negedge clk_core);
    rd_valid[1] = 1'b0;
    lane_read(3, 3, 77, READ_EXACT, value);
    wait_reads(4'b1010);
    core_abort = 1'b0;
  endtask

  // An APB access with core_rst_n falling a given number of core cycles after its setup phase
  task automatic apb_access_with_core_reset(input int write, input int delay, input logic both);
    logic [11:0] address;
    logic [31:0] value;
    address = 12'h100 + 12'h40 * 12'(2 + delay % 4) + 12'h14;
    value = $urandom | 32'h1;
    apb_write(address, value, 4'hF);
    fork
      begin
        if (write) apb_write(address, ~value, 4'hF);
        else apb_check_read(address);
      end
      begin
        @(posedge pclk);
        repeat (delay) @(posedge clk_core);

        // Keep the pin edges off the clock edges, which would race the flops in zero-delay simulation
        if (both) begin
          fork
            core_reset(0.4 * period_ns, core_reset_ns);
            begin
              #(0.4 * period_ns);
              presetn = 1'b0;
              apb_psel = 1'b0;
              apb_penable = 1'b0;
              #(preset_ns);
              presetn = 1'b1;
            end
          join
        end else begin
          core_reset(0.4 * period_ns, core_reset_ns);
        end
      end
    join
    core_abort = 1'b0;
    repeat (4) @(posedge pclk);
    apb_check_read(address);
    if (reg_model[address[11:2]] != 0) fail("bench register model not reset");
  endtask

  // 7. pclk reset alone in the middle of accesses
  task automatic test_apb_reset();
    logic [31:0] rdata;
    int result;
    select_program(0);
    load_program();
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands(30);
      ring_agent(0, 4'b0001, 4'b0001, 0);
      ring_agent(1, 4'b0010, 4'b0010, 0);
    join_none
    #0;

    // presetn at a random point of an access, then an access in its first cycle
    for (int k = 0; k < 12; k++) begin
      $display("bench: pclk reset %0d", k);
      fork
        begin
          if (k % 2) apb_write(12'h100 + 12'h40 * 12'(3 + k % (SLOTS - 3)) + 12'h14, $urandom, 4'hF);
          else apb_check_read(12'h100 + 12'h40 * 12'(3 + k % (SLOTS - 3)) + 12'h18);
        end
        begin
          repeat (1 + k % 5) @(posedge pclk);
          pclk_reset($urandom_range(90) * PCLK_PERIOD / 100.0 + 0.2, preset_ns);
        end
      join
      if (k % 4 == 2) begin
        logic taken;
        int waited;

        // A read held through presetn is answered only once the domain is out of reset
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h00C;
        @(negedge pclk);
        apb_penable = 1'b1;
        #0.3;
        presetn = 1'b0;
        #(preset_ns);
        presetn = 1'b1;
        waited = 0;
        forever begin
          taken = apb_pready;
          rdata = apb_prdata;
          result = apb_pslverr;
          @(negedge pclk);
          waited++;
          if (taken || waited > 100) break;
        end
        if (!taken || result != 0 || rdata != reg_model[3]) fail("APB read held through presetn fails");
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_free_ns = $realtime;
      end
      if (k % 3 == 0) begin
        logic taken;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h008;
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
          taken = apb_pready;
          rdata = apb_prdata;
          result = apb_pslverr;
          @(negedge pclk);
          if (taken) break;
        end
        if (result != 0 || rdata != reg_model[2]) fail("APB read in the first cycle after presetn fails");
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_free_ns = $realtime;
      end
      apb_check_read(12'h100 + 12'h40 * 12'(3 + k % (SLOTS - 3)) + 12'h14);
    end
    wait_tiles(100000);
    $display("bench: tiles ran through the pclk resets");
    check_all_registers();
  endtask

  // 8. Both resets together at their minimum lengths
  task automatic test_both_resets();
    int span;
    select_program(0);
    for (int k = 0; k < 4; k++) begin
      load_program();
      $display("bench: both resets %0d in traffic", k);
      traffic_then_core_reset_both($urandom_range(700, 60));
      if (k % 2 == 0) check_all_registers();
      load_program();
      run_group(2, k % 2 ? 0 : 3, 0, 0, 50000);
    end
    load_program();
    run_group(prog_tiles, 0, 0, 0, 100000);
    span = apb_core_span();
    $display("bench: both resets over %0d core cycles of an APB access", span);
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k <= span; k++) apb_access_with_core_reset(write, k, 1'b1);
    end
    check_all_registers();
  endtask

  task automatic traffic_then_core_reset_both(input int delay);
    start_group(prog_tiles, 0, 0, 0);
    fork
      plain_agent(layers - 1, 1000, 4'b0100, 4'b1000);
      apb_background(delay);
    join_none
    repeat (delay) @(negedge clk_core);
    fork
      core_reset($urandom_range(90) * period_ns / 100.0 + 0.05 * period_ns, core_reset_ns);
      begin
        #($urandom_range(90) * period_ns / 100.0);
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #(preset_ns);
        presetn = 1'b1;
      end
    join
    settle_after_abort();
    while (apb_busy) @(posedge pclk);
    core_abort = 1'b0;
  endtask

  // 10. Done status
  task automatic test_done();
    select_program(0);
    load_program();
    $display("bench: done, 1x1 group with no halo");
    done_mode = 2'd1;
    done_chance = 30;
    run_group(prog_tiles, 0, 0, 0, 50000);
    done_mode = 2'd0;

    // Hold as_ready low on one stream near the end of every tile
    select_program(1);
    load_program();
    $display("bench: done, one stream and one ring held near their ends, another in each tile");
    for (int t = 0; t < prog_tiles; t++) hold_ring[t] = (2 * t + 1) % (layers - 1);
    start_group(prog_tiles, 0, 0, 0);
    fork
      hold_streams_near_end();
    join_none
    #0;
    wait_tiles(100000);
    for (int t = 0; t < MAX_TILES; t++) hold_ring[t] = -1;
  endtask

  task automatic hold_streams_near_end();
    int s;
    agents_running++;
    for (int t = 0; t < cmd_limit && !core_abort; t++) begin
      s = (3 * t + 2) % layers;
      while (!(st_tile[s] == t && st_left[s] <= 2 && st_left[s] > 0) && st_tile[s] <= t) @(negedge clk_core);
      if (st_tile[s] == t) begin
        as_mode[s] = 2'd2;
        repeat (300) @(negedge clk_core);
        if (done_count > t) fail($sformatf("tile %0d done while stream %0d holds its last address", t, s));
        as_mode[s] = 2'd0;
      end
    end
    agents_running--;
  endtask

  // 11. Halos faster than one cache port
  task automatic test_cache_rate();
    logic fell;
    select_program(0);
    load_program();
    $display("bench: cache rate, %0d layers", layers);
    max_read_latency = 400;
    for (int l = 0; l < LANES; l++) wr_ready_fell[l] = 1'b0;
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands(0);
      ring_agent(0, 4'b0001, 4'b0001, AGENT_FAST);
      ring_agent(1, 4'b0100, 4'b0100, 0);
      ring_agent(2, 4'b1000, 4'b1000, 0);
      ring_agent(3, 4'b0100, 4'b1000, 0);
      ring_agent(4, 4'b0010, 4'b0010, AGENT_FAST);
    join_none
    #0;
    wait_tiles(200000);
    fell = wr_ready_fell[0] || wr_ready_fell[1];
    $display("bench: cache rate, arr_wr_ready fell on lane 0 %b, lane 1 %b", wr_ready_fell[0], wr_ready_fell[1]);
    if (!fell) fail("arr_wr_ready never fell although saves exceed the cache port");

    // Every halo ring saves and restores in each row of the middle tile while all four lanes write
    // the rings as fast as they are taken, so the save queues fill with restores due
    select_program(1);
    load_program();
    $display("bench: save limit, %0d layers, %0d tiles", layers, prog_tiles);
    for (int l = 0; l < LANES; l++) wr_ready_fell[l] = 1'b0;
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands(0);
      limit_agent();
    join_none
    #0;
    wait_tiles(100000);
    $display("bench: save limit done, %0d rows checked, arr_wr_ready fell on lanes %b%b%b%b", rows_checked,
             wr_ready_fell[3], wr_ready_fell[2], wr_ready_fell[1], wr_ready_fell[0]);
    for (int l = 0; l < LANES; l++) begin
      if (!wr_ready_fell[l]) fail($sformatf("arr_wr_ready[%0d] never fell although the rings save faster than their caches", l));
    end
  endtask

  // 12. Reads of restored words from the cycle in which their restores count as accepted
  task automatic test_ordering();
    max_read_latency = 400;
    done_bound = 3000;

    // Each tile sent once the ring has been idle for 100 cycles, its restored words read at every
    // edge from the one after the command
    select_program(0);
    load_program();
    $display("bench: ordering, leading restores after an idle ring, %0d layers, %0d tiles", layers, prog_tiles);
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands_after_done(100);
      order_agent(0, 0, 12, 0, 12, 2);
    join_none
    #0;
    wait_tiles(20000);
    $display("bench: ordering, %0d queued reads dropped while no lane was free for them", ord_dropped);
    report_rule(RULE_RESTORE_AFTER_COMMAND, "ordering, restored words read after the command");

    // Commands back to back and each tile's rows written once the tile is 300 cycles old, so that the
    // next tile is accepted before the last word and its leading restores count with that word
    select_program(1);
    load_program();
    $display("bench: ordering, next tile's restores after the last word, %0d layers, %0d tiles", layers, prog_tiles);
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands(0);
      order_agent(0, 0, 300, 12, 8, 2);
    join_none
    #0;
    wait_tiles(20000);
    $display("bench: ordering, %0d queued reads dropped while no lane was free for them", ord_dropped);
    report_rule(RULE_RESTORE_AFTER_TILE, "ordering, next tile's restored words read after the tile's last word");

    // Rows of one written word, written from the edge after each command, so that the lanes take
    // several row ends while the ring still restores the rows before them. One read follows each row
    // end, so that a lane is free for it.
    select_program(2);
    load_program();
    $display("bench: ordering, row ends ahead of the restores, %0d layers, %0d tiles", layers, prog_tiles);
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands(0);
      order_agent(0, 0, 1, 0, 0, 1);
    join_none
    #0;
    wait_tiles(20000);
    $display("bench: ordering, %0d queued reads dropped while no lane was free for them", ord_dropped);
    report_rule(RULE_RESTORE_AFTER_ROW, "ordering, next row's restored words read from its row end");

    // Sustained workload without halo reuse, each tile's last ring rows read from the edge after the
    // next command. No restore can be due on these rings, so every read must be taken in its cycle.
    frame++;
    select_program(3);
    load_program();
    $display("bench: ordering, late reads of finished rings, %0d layers, %0d tiles", layers, prog_tiles);
    max_read_latency = 16;
    measuring = 1'b1;
    grant_check = 1'b1;
    run_group(prog_tiles, 4, AGENT_LATE, 0, 200000);
    measuring = 1'b0;
    grant_check = 1'b0;
    $display("bench: ordering, %0d late reads, %0d ring tiles read from the edge after the next command, %0d later",
             late_reads, late_at_command, late_after_command);
    check_grants();
    if (late_at_command == 0) fail("ordering: no ring's last rows were read from the edge after the next command");
  endtask

  // 13. Rows follow the order of acceptance, and a tile whose rows are all restored completes
  task automatic test_rows();
    max_read_latency = 400;
    done_bound = 3000;

    // A plain write waits in a full lane queue while the first tile's command is accepted, for each
    // lane and for the command one to four edges after the write
    select_program(0);
    load_program();
    $display("bench: rows, plain writes queued before a command, %0d layers, %0d tiles", layers, prog_tiles);
    read_rule = RULE_PLAIN_WRITE;
    for (int k = 1; k <= 4; k++) queued_plain_write(k - 1, k);
    read_rule = 0;
    report_rule(RULE_PLAIN_WRITE, "rows, reads after plain writes queued before a command");

    // A plain write of a word that the next tile restores waits in a full lane queue while that
    // tile's command is accepted, for both restored words, each lane, and the command one to four
    // edges after the write
    $display("bench: rows, plain writes queued before a restoring tile, %0d layers, %0d tiles", layers, prog_tiles);
    read_rule = RULE_RESTORE_AFTER_PLAIN;
    for (int w = 0; w < 2; w++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = 1; k <= 4; k++) plain_write_before_restore(l, k, w);
      end
    end
    read_rule = 0;
    report_rule(RULE_RESTORE_AFTER_PLAIN, "rows, restored words read after plain writes queued before the command");

    // Every tile back to back and every row written from the edge after its command. The last tile
    // of a tile row has all its ring rows restored, so the next tile's writes arrive while its
    // restores are still being written.
    frame++;
    select_program(1);
    load_program();
    $display("bench: rows, tiles with rows restored whole, %0d layers, %0d tiles", layers, prog_tiles);
    cmd_limit = prog_tiles;
    clear_tiles();
    fork
      drive_commands(0);
      order_agent(0, 0, 1, 0, 0, 0);
    join_none
    #0;
    wait_tiles(20000);
    $display("bench: rows, %0d done statuses in command order", done_count);
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin : main
    string period_text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    void'($urandom(seed));
    core_reset_ns = 8.0 * period_ns > 6.0 * PCLK_PERIOD ? 8.0 * period_ns : 6.0 * PCLK_PERIOD;
    preset_ns = 5.0 * period_ns + 2.0 * PCLK_PERIOD > 4.0 * PCLK_PERIOD ? 5.0 * period_ns + 2.0 * PCLK_PERIOD
                                                                        : 4.0 * PCLK_PERIOD;
    case_path = {"tests/cases/", test_name, ".hex"};
    $display("bench: run %s, clk_core %0.4f ns, pclk %0.1f ns, core reset %0.2f ns, pclk reset %0.2f ns",
             test_name, period_ns, PCLK_PERIOD, core_reset_ns, preset_ns);
    load_case();
    drop_all_inputs();
    clear_tiles();
    initial_reset();

    case (test_name)
      "workload": test_workload();
      "apb": test_apb();
      "streams": test_streams();
      "halos": test_halos();
      "lanes": test_lanes();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "done": test_done();
      "cache_rate": test_cache_rate();
      "ordering": test_ordering();
      "rows": test_rows();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing left outstanding
    repeat (20) @(negedge clk_core);
    for (int l = 0; l < LANES; l++) begin
      if (rq_head[l] != rq_tail[l]) fail($sformatf("lane %0d has reads that never returned", l));
    end
    if (done_count != cmd_sent) fail("tiles accepted without a done status");
    wait_idle();
    $display("bench: %0d reads checked, %0d unchecked, %0d words written, %0d rows, latency up to %0d cycles",
             reads_checked, reads_unchecked, words_written, rows_checked, read_latency_max);
    finish_run();
  end

  // Watchdog
  initial begin : watchdog
    #(watchdog_ns * 1.0);
    fail("watchdog: the run did not finish");
    report_state();
    finish_run();
  end

endmodule
