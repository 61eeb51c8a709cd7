// Leda-SIC top-level testbench

`timescale 1ns / 1ps

// Gated clock edges
// Sign-off's bench may not reach inside the design, so under sign-off no
// watcher registers here and the idle windows only hold the block idle. The
// project's check `make check-gate-idle` binds a watcher to every clock gate
// cell (tests/gate_idle_watch.sv), and the windows then fail on any gated edge.
package gate_watch;
  int     gates = 0;
  int     live = 0;
  bit     watching = 1'b0;
  longint idle_edges = 0;
  string  first_gate = "";
endpackage

module leda_sic_tb;

  // Table sizes
  localparam int CASES = 40;
  localparam int ITEMS = 256;
  localparam int DEC_WORDS = 100;
  localparam int GRID_WORDS = 1100;
  localparam int LLR_WORDS = 1024;
  localparam int CARRIERS = 8;

  // Lines of meta.hex
  localparam int M_DEC = 0;
  localparam int M_GRID = 1;
  localparam int M_CHAN = 2;
  localparam int M_LLR = 3;
  localparam int M_CARRIER = 4;
  localparam int M_AMP = 5;
  localparam int M_MOD = 6;
  localparam int M_ERROR = 7;
  localparam int M_DISCARD = 8;
  localparam int M_NRE = 9;
  localparam int M_K = 10;
  localparam int M_EXACT = 11;
  localparam int M_Q = 12;
  localparam int M_ALT_AMP = 13;
  localparam int M_ALT_MOD = 14;
  localparam int M_ALT_LLR = 15;

  // Register map
  localparam logic [7:0] A_CONTROL = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h01;
  localparam logic [7:0] A_ERROR = 8'h02;
  localparam logic [7:0] A_ALLOC_COUNT = 8'h03;
  localparam logic [7:0] A_DISCARD_COUNT = 8'h04;
  localparam logic [31:0] DEFAULT_AMP = 32'h2D41_5A82;
  localparam logic [31:0] DEFAULT_MOD = 32'h0004_4000;
  localparam logic [31:0] MOD_FIELDS = 32'h000F_FF03;
  localparam logic [31:0] STATUS_FIELDS = 32'h00FF_0701;

  // Limits, in cycles of the clock named
  localparam int REG_TIMEOUT = 300;
  localparam int STALL_LIMIT = 30000;
  localparam int SETTLE_EDGES = 3;

  // Idle windows, in clk cycles
  // Measured in eleven of the runs: every gate passed its last edge 2 cycles
  // after a reset ended (the reset synchronizer), 22 to 23 cycles after
  // reg_req rose for the write that clears run (the port registers' gates
  // follow ready), and otherwise no later than the last LLR transfer. A
  // window opens once that write's handshake has ended, at least 76 cycles
  // after the last gated edge, because the acknowledge has to cross back to
  // cfg_clk first. The first window opens 20 cycles after the resets end.
  // GATE_SETTLE adds a margin of 8 cycles.
  localparam int GATE_SETTLE = 8;
  localparam int IDLE_CYCLES = 256;
  localparam int CLOCK_GATES = 65;
  localparam real REG_DRIVE_NS = 1.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Streams
  logic         grid_valid;
  logic         grid_last;
  logic [127:0] grid_data;
  logic         grid_ready;
  logic         chan_valid;
  logic         chan_last;
  logic [127:0] chan_data;
  logic         chan_ready;
  logic         dec_valid;
  logic         dec_last;
  logic [63:0]  dec_data;
  logic         dec_ready;
  logic         llr_valid;
  logic         llr_last;
  logic [71:0]  llr_data;
  logic         llr_ready;

  // Register port
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Scan, held off
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  leda_sic dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .grid_valid (grid_valid),
    .grid_last  (grid_last),
    .grid_data  (grid_data),
    .grid_ready (grid_ready),
    .chan_valid (chan_valid),
    .chan_last  (chan_last),
    .chan_data  (chan_data),
    .chan_ready (chan_ready),
    .dec_valid  (dec_valid),
    .dec_last   (dec_last),
    .dec_data   (dec_data),
    .dec_ready  (dec_ready),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last),
    .llr_data   (llr_data),
    .llr_ready  (llr_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Run settings and bookkeeping

  string   test_name;
  int      seed;
  real     clk_period;
  real     cfg_period;
  int      errors;
  longint  cycle;
  longint  progress_cycle;

  // Source behaviour: index 0 dec, 1 grid, 2 chan
  int      gap_percent [3];
  int      gap_min [3];
  int      gap_max [3];
  int      llr_mode;
  bit      llr_hold;

  // Epochs advance at the falling edge of each reset
  int      core_epoch = 0;
  int      cfg_epoch = 0;

  // ------------------------------------------------------------------
  // Helpers

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors == 41) $display("BENCH FAIL: further failures not printed");
  endfunction

  // Random streams: 0 dec, 1 grid, 2 chan, 3 llr_ready, 4 test sequence, 5 register port
  localparam int R_LLR = 3;
  localparam int R_TEST = 4;
  localparam int R_REG = 5;

  logic [31:0] random_state [6];

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    logic [31:0] value;
    value = random_word(stream);
    if (limit <= 1) return 0;
    return int'(value % 32'(limit));
  endfunction

  function automatic void seed_streams();
    logic [31:0] state;
    for (int stream = 0; stream < 6; stream++) begin
      state = 32'(seed) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h1234_5678;
      if (state == 0) state = 32'h1;
      random_state[stream] = state;
      for (int i = 0; i < 4; i++) void'(random_word(stream));
    end
  endfunction

  function automatic int q_of(input logic [31:0] mod_word);
    case (mod_word[1:0])
      2'd0: return 2;
      2'd1: return 4;
      2'd2: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic logic [7:0] stage_amp_addr(input int c);
    return 8'(8'h10 + 4 * c);
  endfunction

  function automatic logic [7:0] stage_mod_addr(input int c);
    return 8'(8'h11 + 4 * c);
  endfunction

  function automatic logic [7:0] commit_addr(input int c);
    return 8'(8'h12 + 4 * c);
  endfunction

  function automatic logic [7:0] active_amp_addr(input int c);
    return 8'(8'h30 + 4 * c);
  endfunction

  function automatic logic [7:0] active_mod_addr(input int c);
    return 8'(8'h31 + 4 * c);
  endfunction

  // ------------------------------------------------------------------
  // Test cases

  string       case_names [CASES];
  int          case_total;
  logic [31:0] meta [CASES][16];
  logic [63:0] dec_table [CASES][DEC_WORDS];
  logic [127:0] grid_table [CASES][GRID_WORDS];
  logic [127:0] chan_table [CASES][GRID_WORDS];
  logic [71:0] llr_table [CASES][LLR_WORDS];
  logic [71:0] alt_table [CASES][LLR_WORDS];

  // Files are read one bit wider than their words, so that a line left unread keeps its top bit
  logic [32:0]  meta_file [16];
  logic [64:0]  dec_file [DEC_WORDS];
  logic [128:0] wide_file [GRID_WORDS];
  logic [72:0]  llr_file [LLR_WORDS];

  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic int meta_lines();
    int n;
    n = 0;
    while (n < 16 && !meta_file[n][32]) n++;
    for (int i = n; i < 16; i++) if (!meta_file[i][32]) return -1;
    return n;
  endfunction

  function automatic int dec_lines();
    int n;
    n = 0;
    while (n < DEC_WORDS && !dec_file[n][64]) n++;
    for (int i = n; i < DEC_WORDS; i++) if (!dec_file[i][64]) return -1;
    return n;
  endfunction

  function automatic int wide_lines();
    int n;
    n = 0;
    while (n < GRID_WORDS && !wide_file[n][128]) n++;
    for (int i = n; i < GRID_WORDS; i++) if (!wide_file[i][128]) return -1;
    return n;
  endfunction

  function automatic int llr_lines();
    int n;
    n = 0;
    while (n < LLR_WORDS && !llr_file[n][72]) n++;
    for (int i = n; i < LLR_WORDS; i++) if (!llr_file[i][72]) return -1;
    return n;
  endfunction

  function automatic bit read_stream_file(input string path, input int lines, input int slot, input int which);
    for (int i = 0; i < GRID_WORDS; i++) wide_file[i] = {1'b1, 128'h0};
    if (!file_present(path)) begin
      fail($sformatf("missing test input %s", path));
      return 0;
    end
    $readmemh(path, wide_file);
    if (wide_lines() != lines) begin
      fail($sformatf("%s holds %0d lines, meta.hex says %0d", path, wide_lines(), lines));
      return 0;
    end
    for (int i = 0; i < lines; i++) begin
      if (which == 0) grid_table[slot][i] = wide_file[i][127:0];
      else chan_table[slot][i] = wide_file[i][127:0];
    end
    return 1;
  endfunction

  function automatic bit read_llr_file(input string path, input int lines, input int slot, input bit alt);
    for (int i = 0; i < LLR_WORDS; i++) llr_file[i] = {1'b1, 72'h0};
    if (!file_present(path)) begin
      fail($sformatf("missing test input %s", path));
      return 0;
    end
    if (lines > 0) $readmemh(path, llr_file);
    if (llr_lines() != lines) begin
      fail($sformatf("%s holds %0d lines, meta.hex says %0d", path, llr_lines(), lines));
      return 0;
    end
    for (int i = 0; i < lines; i++) begin
      if (alt) alt_table[slot][i] = llr_file[i][71:0];
      else llr_table[slot][i] = llr_file[i][71:0];
    end
    return 1;
  endfunction

  function automatic int case_slot(input string name);
    for (int i = 0; i < case_total; i++) if (case_names[i] == name) return i;
    fail($sformatf("case %s not loaded", name));
    return 0;
  endfunction

  // Load one case into the next slot
  function automatic void load_case(input string name);
    int    slot;
    string folder;
    string path;
    int    nre;
    int    q;
    int    q_alt;

    slot = case_total;
    case_total++;
    case_names[slot] = name;
    folder = $sformatf("tests/cases/%s", name);

    // meta.hex
    path = $sformatf("%s/meta.hex", folder);
    for (int i = 0; i < 16; i++) meta_file[i] = {1'b1, 32'h0};
    if (!file_present(path)) begin
      fail($sformatf("missing test input %s", path));
      return;
    end
    $readmemh(path, meta_file);
    if (meta_lines() != 16) begin
      fail($sformatf("%s holds %0d lines, not 16", path, meta_lines()));
      return;
    end
    for (int i = 0; i < 16; i++) meta[slot][i] = meta_file[i][31:0];

    // sizes against the tables and the specification
    nre = int'(meta[slot][M_NRE]);
    q = q_of(meta[slot][M_MOD]);
    q_alt = q_of(meta[slot][M_ALT_MOD]);
    if (meta[slot][M_DEC] < 1 || meta[slot][M_DEC] > DEC_WORDS || meta[slot][M_GRID] > GRID_WORDS
        || meta[slot][M_CHAN] > GRID_WORDS || meta[slot][M_LLR] > LLR_WORDS || meta[slot][M_ALT_LLR] > LLR_WORDS
        || meta[slot][M_CARRIER] >= CARRIERS || meta[slot][M_DISCARD] > 1) begin
      fail($sformatf("case %s: meta.hex out of range", name));
      return;
    end
    if (meta[slot][M_DISCARD] == 0) begin
      if (q == 0 || int'(meta[slot][M_Q]) != q || int'(meta[slot][M_LLR]) != (nre * q + 11) / 12
          || int'(meta[slot][M_ALT_LLR]) != (nre * q_alt + 11) / 12 || meta[slot][M_EXACT] > meta[slot][M_NRE]) begin
        fail($sformatf("case %s: meta.hex disagrees with N_RE %0d and Q %0d", name, nre, q));
        return;
      end
    end

    // dec.hex
    path = $sformatf("%s/dec.hex", folder);
    for (int i = 0; i < DEC_WORDS; i++) dec_file[i] = {1'b1, 64'h0};
    if (!file_present(path)) begin
      fail($sformatf("missing test input %s", path));
      return;
    end
    $readmemh(path, dec_file);
    if (dec_lines() != int'(meta[slot][M_DEC])) begin
      fail($sformatf("%s holds %0d lines, meta.hex says %0d", path, dec_lines(), meta[slot][M_DEC]));
      return;
    end
    for (int i = 0; i < int'(meta[slot][M_DEC]); i++) dec_table[slot][i] = dec_file[i][63:0];

    // grid.hex, chan.hex, llr.hex, llr_alt.hex
    void'(read_stream_file($sformatf("%s/grid.hex", folder), int'(meta[slot][M_GRID]), slot, 0));
    void'(read_stream_file($sformatf("%s/chan.hex", folder), int'(meta[slot][M_CHAN]), slot, 1));
    void'(read_llr_file($sformatf("%s/llr.hex", folder), int'(meta[slot][M_LLR]), slot, 1'b0));
    void'(read_llr_file($sformatf("%s/llr_alt.hex", folder), int'(meta[slot][M_ALT_LLR]), slot, 1'b1));
  endfunction

  // ------------------------------------------------------------------
  // Allocations of this run, in stream order

  int          items;
  int          released;
  int          restart_item;
  int          epoch_first;

  int          item_slot [ITEMS];
  logic [31:0] item_amp [ITEMS];
  logic [31:0] item_mod [ITEMS];
  logic [3:0]  item_flags [ITEMS];
  bit          item_discard [ITEMS];
  bit          item_gate [ITEMS];
  bit          item_either [ITEMS];
  longint      item_dec_not_before [ITEMS];
  int          item_grid_delay [ITEMS];
  int          item_grid_stop [ITEMS];
  bit          item_hold [2][ITEMS];
  int          item_dec_beats [ITEMS];
  int          item_extra_beats [ITEMS];

  bit          item_dead [ITEMS];
  bit          item_folded [ITEMS];
  int          item_gen [ITEMS];
  realtime     item_b1_time [ITEMS];
  bit          item_dec_done [ITEMS];
  longint      item_dec_last_cycle [ITEMS];
  bit          item_pkt_done [2][ITEMS];
  longint      item_pkt_end [2][ITEMS];
  int          item_pkt_beats [2][ITEMS];
  bit          item_llr_started [ITEMS];
  longint      item_first_llr [ITEMS];
  bit          item_llr_done [ITEMS];
  longint      item_last_llr [ITEMS];
  int          item_beats [ITEMS];
  bit          item_main_ok [ITEMS];
  bit          item_alt_ok [ITEMS];
  bit          item_reported [ITEMS];

  function automatic int carrier_of(input int n);
    return int'(meta[item_slot[n]][M_CARRIER][2:0]);
  endfunction

  function automatic string item_name(input int n);
    return $sformatf("allocation %0d (%s)", n, case_names[item_slot[n]]);
  endfunction

  // Every entry starts in this state; entries are never reused within a run
  function automatic void clear_items();
    for (int n = 0; n < ITEMS; n++) begin
      item_slot[n] = 0;
      item_gate[n] = 1'b1;
      item_either[n] = 1'b0;
      item_dec_not_before[n] = 0;
      item_grid_delay[n] = -1;
      item_grid_stop[n] = -1;
      item_hold[0][n] = 1'b0;
      item_hold[1][n] = 1'b0;
      item_extra_beats[n] = 0;
      item_dead[n] = 1'b0;
      item_folded[n] = 1'b0;
      item_gen[n] = -1;
      item_b1_time[n] = 0.0;
      item_dec_done[n] = 1'b0;
      item_dec_last_cycle[n] = 0;
      for (int g = 0; g < 2; g++) begin
        item_pkt_done[g][n] = 1'b0;
        item_pkt_end[g][n] = 0;
        item_pkt_beats[g][n] = 0;
      end
      item_llr_started[n] = 1'b0;
      item_first_llr[n] = 0;
      item_llr_done[n] = 1'b0;
      item_last_llr[n] = 0;
      item_beats[n] = 0;
      item_main_ok[n] = 1'b1;
      item_alt_ok[n] = 1'b1;
      item_reported[n] = 1'b0;
    end
  endfunction

  function automatic int add_item(input string name);
    int n;
    int s;
    n = items < ITEMS ? items : ITEMS - 1;
    if (items == ITEMS) fail("allocation table full");
    s = case_slot(name);
    item_slot[n] = s;
    item_amp[n] = meta[s][M_AMP];
    item_mod[n] = meta[s][M_MOD];
    item_flags[n] = meta[s][M_ERROR][3:0];
    item_discard[n] = meta[s][M_DISCARD][0];
    item_dec_beats[n] = int'(meta[s][M_DEC]);
    items = n + 1;
    return n;
  endfunction

  function automatic bit item_complete(input int n);
    if (item_dead[n]) return 1;
    if (!item_dec_done[n] || !item_pkt_done[0][n] || !item_pkt_done[1][n]) return 0;
    if (item_discard[n]) return 1;
    return item_llr_done[n];
  endfunction

  // ------------------------------------------------------------------
  // Register model

  logic [31:0] model_stage_amp [CARRIERS];
  logic [31:0] model_stage_mod [CARRIERS];
  logic [31:0] model_active_amp [CARRIERS];
  logic [31:0] model_active_mod [CARRIERS];
  int          model_gen [CARRIERS];
  bit          model_run;
  logic [3:0]  expect_error;
  int          expect_allocs;
  int          expect_discards;
  int          last_desc_item;
  bit          run_clear;
  int          cfg_wanted;
  bit          agent_on;
  bit          agent_request;

  function automatic void model_defaults();
    for (int c = 0; c < CARRIERS; c++) begin
      model_stage_amp[c] = DEFAULT_AMP;
      model_stage_mod[c] = DEFAULT_MOD;
      model_active_amp[c] = DEFAULT_AMP;
      model_active_mod[c] = DEFAULT_MOD;
      model_gen[c] = 0;
    end
    model_run = 1'b0;
    expect_error = 4'h0;
    expect_allocs = 0;
    expect_discards = 0;
    last_desc_item = -1;
  endfunction

  // Count finished allocations into the expected ERROR and counter values
  function automatic void fold_items();
    for (int n = epoch_first; n < items; n++) begin
      if (item_folded[n] || item_dead[n] || !item_complete(n)) continue;
      item_folded[n] = 1'b1;
      expect_error = expect_error | item_flags[n];
      if (item_discard[n]) expect_discards++;
      else expect_allocs++;
    end
  endfunction

  function automatic void model_write(input logic [7:0] addr, input logic [31:0] data);
    int c;
    if (addr == A_CONTROL) model_run = data[0];
    if (addr == A_ERROR) begin
      fold_items();
      expect_error = expect_error & ~data[3:0];
    end
    if (addr >= 8'h10 && addr < 8'h30) begin
      c = (int'(addr) - 16) / 4;
      case ((int'(addr) - 16) % 4)
        0: model_stage_amp[c] = data;
        1: model_stage_mod[c] = data;
        2: begin
          model_active_amp[c] = model_stage_amp[c];
          model_active_mod[c] = model_stage_mod[c];
          model_gen[c] = (model_gen[c] + 1) % 256;
        end
        default: ;
      endcase
    end
  endfunction

  // Expected read value of one address, and the bits that the specification defines
  function automatic logic [31:0] model_read(input logic [7:0] addr, output logic [31:0] mask);
    int c;
    mask = 32'hFFFF_FFFF;
    if (addr == A_CONTROL) begin
      mask = 32'h1;
      return {31'h0, model_run};
    end
    if (addr == A_STATUS) begin
      mask = STATUS_FIELDS;
      if (last_desc_item < epoch_first) return 32'h0;
      if (item_gen[last_desc_item] < 0) begin
        mask = 32'h0000_0701;
        return {21'h0, 3'(carrier_of(last_desc_item)), 8'h0};
      end
      return {8'h0, 8'(item_gen[last_desc_item]), 5'h0, 3'(carrier_of(last_desc_item)), 8'h0};
    end
    if (addr == A_ERROR) begin
      mask = 32'hF;
      return {28'h0, expect_error};
    end
    if (addr == A_ALLOC_COUNT) return 32'(expect_allocs);
    if (addr == A_DISCARD_COUNT) return 32'(expect_discards);
    if (addr >= 8'h10 && addr < 8'h30) begin
      c = (int'(addr) - 16) / 4;
      case ((int'(addr) - 16) % 4)
        0: return model_stage_amp[c];
        1: begin
          mask = MOD_FIELDS;
          return model_stage_mod[c];
        end
        2: begin
          mask = 32'hFF;
          return 32'(model_gen[c]);
        end
        default: return 32'h0;
      endcase
    end
    if (addr >= 8'h30 && addr < 8'h50) begin
      c = (int'(addr) - 48) / 4;
      case ((int'(addr) - 48) % 4)
        0: return model_active_amp[c];
        1: begin
          mask = MOD_FIELDS;
          return model_active_mod[c];
        end
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic string register_name(input logic [7:0] addr);
    int c;
    case (addr)
      A_CONTROL: return "CONTROL";
      A_STATUS: return "STATUS";
      A_ERROR: return "ERROR";
      A_ALLOC_COUNT: return "ALLOC_COUNT";
      A_DISCARD_COUNT: return "DISCARD_COUNT";
      default: ;
    endcase
    if (addr >= 8'h10 && addr < 8'h30) begin
      c = (int'(addr) - 16) / 4;
      case ((int'(addr) - 16) % 4)
        0: return $sformatf("STAGE_AMP[%0d]", c);
        1: return $sformatf("STAGE_MOD[%0d]", c);
        2: return $sformatf("COMMIT[%0d]", c);
        default: ;
      endcase
    end
    if (addr >= 8'h30 && addr < 8'h50) begin
      c = (int'(addr) - 48) / 4;
      if ((int'(addr) - 48) % 4 == 0) return $sformatf("ACTIVE_AMP[%0d]", c);
      if ((int'(addr) - 48) % 4 == 1) return $sformatf("ACTIVE_MOD[%0d]", c);
    end
    return $sformatf("reserved 0x%02h", addr);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  function automatic void cfg_timing(input string name, output real period, output real phase);
    period = 10.0;
    phase = 3.37;
    case (name)
      "commit": begin
        period = 9.97;
        phase = 5.55;
      end
      "reset_cfg": begin
        period = 10.0;
        phase = 7.71;
      end
      "reset_both": begin
        period = 10.04;
        phase = 1.19;
      end
      "random": phase = 6.02;
      default: ;
    endcase
  endfunction

  initial begin : core_clock
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin : config_clock
    string name;
    real   period;
    real   phase;
    if (!$value$plusargs("test=%s", name)) name = "";
    cfg_timing(name, period, phase);
    #(phase);
    forever begin
      cfg_clk = 1'b1;
      #(period / 2.0);
      cfg_clk = 1'b0;
      #(period / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Resets

  always @(negedge rst_n) begin
    core_epoch = core_epoch + 1;
    for (int n = epoch_first; n < items; n++) if (!item_complete(n)) item_dead[n] = 1'b1;
    restart_item = items;
    released = items;
    epoch_first = items;
    model_defaults();
    run_clear = 1'b1;
    cfg_wanted = -1;
  end

  always @(negedge cfg_rst_n) cfg_epoch = cfg_epoch + 1;

  // Pulse the core reset at a time that is on no clock edge
  task automatic core_reset(input real low_ns);
    agent_on = 1'b0;
    while (reg_busy) @(posedge cfg_clk);
    @(posedge clk);
    #(0.013 + 0.01 * real'(random_below(R_TEST, 90)));
    $display("[%0d] rst_n low for %0.1f ns", cycle, low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    agent_on = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Source of the dec stream

  int          dec_item;
  int          dec_beat;
  int          dec_gap;
  int          dec_epoch;

  function automatic bit gap_now(input int stream, output int length);
    length = 0;
    if (gap_percent[stream] == 0) return 0;
    if (random_below(stream, 1000) >= gap_percent[stream] * 10) return 0;
    length = gap_min[stream] + random_below(stream, gap_max[stream] - gap_min[stream] + 1);
    return length > 0;
  endfunction

  function automatic bit dec_may_start(input int n);
    int c;
    if (n >= released) return 0;
    if (cycle < item_dec_not_before[n]) return 0;
    if (!item_gate[n]) return 1;
    c = carrier_of(n);
    if (model_active_amp[c] == item_amp[n] && model_active_mod[c] == item_mod[n]) return 1;
    cfg_wanted = n;
    return 0;
  endfunction

  always @(posedge clk) begin : dec_source
    int n;
    int s;
    int length;
    bit present;
    if (dec_epoch != core_epoch) begin
      dec_epoch = core_epoch;
      dec_item = restart_item;
      dec_beat = 0;
      dec_gap = 0;
      dec_valid <= 1'b0;
    end else begin
      if (dec_valid && dec_ready) begin
        n = dec_item;
        s = item_slot[n];
        progress_cycle = cycle;
        if (dec_beat == 1) begin
          item_b1_time[n] = $realtime;
          item_gen[n] = item_gate[n] ? model_gen[carrier_of(n)] : -1;
          last_desc_item = n;
        end
        if (dec_beat + 1 >= item_dec_beats[n]) begin
          item_dec_done[n] = 1'b1;
          item_dec_last_cycle[n] = cycle;
          dec_item++;
          dec_beat = 0;
        end else begin
          dec_beat++;
        end
      end

      if (!dec_valid || dec_ready) begin
        present = 1'b0;
        n = dec_item;
        if (n < items && (dec_beat > 0 || dec_may_start(n))) begin
          s = item_slot[n];
          if (dec_gap > 0) begin
            dec_gap--;
          end else if (gap_now(0, length)) begin
            dec_gap = length - 1;
          end else begin
            present = 1'b1;
            dec_valid <= 1'b1;
            dec_data <= dec_table[s][dec_beat];
            dec_last <= (dec_beat + 1 == item_dec_beats[n]);
          end
        end

        // idle cycles carry random data and last
        if (!present) begin
          dec_valid <= 1'b0;
          dec_data <= {random_word(0), random_word(0)};
          dec_last <= random_word(0) > 32'h8000_0000;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Sources of the grid (0) and channel (1) streams

  assign grid_valid = packet_source[0].valid;
  assign grid_last = packet_source[0].last;
  assign grid_data = packet_source[0].data;
  assign chan_valid = packet_source[1].valid;
  assign chan_last = packet_source[1].last;
  assign chan_data = packet_source[1].data;

  function automatic int packet_beats(input int g, input int n);
    return int'(meta[item_slot[n]][g == 0 ? M_GRID : M_CHAN]) + item_extra_beats[n];
  endfunction

  function automatic bit packet_may_send(input int g, input int n, input int beat);
    if (n >= released) return 0;
    if (item_grid_delay[n] >= 0) begin
      if (!item_dec_done[n]) return 0;
      if (cycle < item_dec_last_cycle[n] + longint'(item_grid_delay[n])) return 0;
    end
    if (item_grid_stop[n] >= 0 && beat >= item_grid_stop[n]) return 0;
    if (item_hold[g][n]) return 0;
    return 1;
  endfunction

  for (genvar g = 0; g < 2; g++) begin : packet_source
    logic        valid;
    logic        last;
    logic [127:0] data;
    wire         ready = (g == 0) ? grid_ready : chan_ready;
    int          item;
    int          beat;
    int          gap;
    int          epoch;

    initial epoch = -1;

    always @(posedge clk) begin
      int n;
      int s;
      int length;
      bit present;
      if (epoch != core_epoch) begin
        epoch = core_epoch;
        item = restart_item;
        beat = 0;
        gap = 0;
        valid <= 1'b0;
      end else begin
        if (valid && ready) begin
          n = item;
          progress_cycle = cycle;
          item_pkt_beats[g][n]++;
          if (beat + 1 >= packet_beats(g, n)) begin
            item_pkt_done[g][n] = 1'b1;
            item_pkt_end[g][n] = cycle;
            item++;
            beat = 0;
          end else begin
            beat++;
          end
        end

        // a packet of no beats ends at once
        if (item < items && item < released && packet_beats(g, item) == 0) begin
          item_pkt_done[g][item] = 1'b1;
          item_pkt_end[g][item] = cycle;
          item++;
          beat = 0;
        end

        if (!valid || ready) begin
          present = 1'b0;
          n = item;
          if (n < items && packet_may_send(g, n, beat)) begin
            s = item_slot[n];
            if (gap > 0) begin
              gap--;
            end else if (gap_now(1 + g, length)) begin
              gap = length - 1;
            end else begin
              present = 1'b1;
              valid <= 1'b1;
              if (beat >= int'(meta[s][g == 0 ? M_GRID : M_CHAN]))
                data <= {random_word(1 + g), random_word(1 + g), random_word(1 + g), random_word(1 + g)};
              else
                data <= (g == 0) ? grid_table[s][beat] : chan_table[s][beat];
              last <= (beat + 1 == packet_beats(g, n));
            end
          end
          if (!present) begin
            valid <= 1'b0;
            data <= {random_word(1 + g), random_word(1 + g), random_word(1 + g), random_word(1 + g)};
            last <= random_word(1 + g) > 32'h8000_0000;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // LLR sink

  int          llr_run_left;
  bit          llr_level;

  always @(posedge clk) begin : llr_sink
    if (llr_hold) begin
      llr_ready <= 1'b0;
    end else if (llr_mode == 0) begin
      llr_ready <= 1'b1;
    end else if (llr_mode == 3) begin
      llr_ready <= random_below(R_LLR, 8) == 0;
    end else begin
      if (llr_run_left > 0) begin
        llr_run_left--;
      end else begin
        int pick;
        pick = random_below(R_LLR, 100);
        if (llr_mode == 2 && pick < 4) begin
          llr_level = 1'b0;
          llr_run_left = 100 + random_below(R_LLR, 700);
        end else if (pick < 55) begin
          llr_level = 1'b1;
          llr_run_left = random_below(R_LLR, 24);
        end else begin
          llr_level = 1'b0;
          llr_run_left = random_below(R_LLR, 10);
        end
      end
      llr_ready <= llr_level;
    end
  end

  // ------------------------------------------------------------------
  // Core-side monitor: protocol, readys and LLR contents

  int          mon_epoch;
  int          since_core_reset;
  bit          llr_quiet;
  int          llr_item;
  bit          prev_llr_stall;
  logic [71:0] prev_llr_data;
  logic        prev_llr_last;
  bit          ready_reported;

  function automatic int current_llr_item();
    int n;
    n = llr_item;
    while (n < items && (item_discard[n] || item_dead[n])) n++;
    llr_item = n;
    if (n >= items) return -1;
    return n;
  endfunction

  function automatic bit beat_matches(input int n, input bit alt, input int beat, input logic [71:0] data,
                                      output int bad);
    int s;
    int q;
    int nre;
    int exact;
    int index;
    logic [71:0] want;
    s = item_slot[n];
    q = alt ? q_of(meta[s][M_ALT_MOD]) : int'(meta[s][M_Q]);
    nre = int'(meta[s][M_NRE]);
    exact = int'(meta[s][M_EXACT]);
    bad = -1;
    if (beat >= int'(meta[s][alt ? M_ALT_LLR : M_LLR])) begin
      bad = 0;
      return 0;
    end
    want = alt ? alt_table[s][beat] : llr_table[s][beat];
    for (int j = 0; j < 12; j++) begin
      index = 12 * beat + j;
      if (index >= nre * q) begin
        if (data[6 * j +: 6] != 6'h0) begin
          bad = j;
          return 0;
        end
      end else if (index / q < exact) begin
        if (data[6 * j +: 6] != want[6 * j +: 6]) begin
          bad = j;
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void llr_transfer(input logic [71:0] data, input logic last);
    int n;
    int s;
    int b;
    int bad;
    int beats_main;
    int beats_alt;
    bit finished;
    bit ok;
    logic [71:0] want;

    n = current_llr_item();
    if (n < 0) begin
      fail($sformatf("LLR beat 0x%018h with no allocation pending", data));
      return;
    end
    s = item_slot[n];
    b = item_beats[n];
    if (!item_dec_done[n] && !item_reported[n]) begin
      fail($sformatf("LLR beat of %s before its dec packet ended", item_name(n)));
      item_reported[n] = 1'b1;
    end
    beats_main = int'(meta[s][M_LLR]);
    beats_alt = int'(meta[s][M_ALT_LLR]);

    if (item_either[n]) begin
      item_main_ok[n] = item_main_ok[n] && beat_matches(n, 1'b0, b, data, bad) && (last == (b == beats_main - 1));
      item_alt_ok[n] = item_alt_ok[n] && beat_matches(n, 1'b1, b, data, bad) && (last == (b == beats_alt - 1));
      if (!item_main_ok[n] && !item_alt_ok[n] && !item_reported[n]) begin
        fail($sformatf("%s beat %0d: LLRs match neither llr.hex nor llr_alt.hex whole (seen 0x%018h last %0b)",
                       item_name(n), b, data, last));
        item_reported[n] = 1'b1;
      end
      finished = last || (b + 1 >= (beats_main > beats_alt ? beats_main : beats_alt));
    end else begin
      ok = beat_matches(n, 1'b0, b, data, bad);
      if (!ok) begin
        want = (b < LLR_WORDS) ? llr_table[s][b] : 72'h0;
        if (b >= beats_main) begin
          fail($sformatf("%s: beat %0d beyond the %0d expected (seen 0x%018h)", item_name(n), b, beats_main, data));
        end else begin
          fail($sformatf("%s beat %0d: LLR %0d (RE %0d) seen %0d expected %0d; beat seen 0x%018h expected 0x%018h",
                         item_name(n), b, 12 * b + bad, (12 * b + bad) / int'(meta[s][M_Q]),
                         $signed(data[6 * bad +: 6]), $signed(want[6 * bad +: 6]), data, want));
        end
      end
      if (last != (b == beats_main - 1)) begin
        fail($sformatf("%s beat %0d of %0d: llr_last is %0b", item_name(n), b, beats_main, last));
      end
      finished = last || (b + 1 >= beats_main);
    end

    item_beats[n]++;
    if (finished) begin
      item_llr_done[n] = 1'b1;
      item_last_llr[n] = cycle;
      llr_item = n + 1;
      $display("[%0d] %s: %0d LLR beats checked, first LLR %0d cycles after dec_last", cycle, item_name(n),
               item_beats[n], item_first_llr[n] - item_dec_last_cycle[n]);
    end
  endfunction

  // Both resets are low from time zero, which counts as their first fall
  initial begin
    mon_epoch = 0;
    since_core_reset = -1;
    llr_quiet = 1'b1;
    llr_item = 0;
    prev_llr_stall = 1'b0;
    ready_reported = 1'b0;
  end

  always @(posedge clk) begin : core_monitor
    bit settled;
    int n;

    cycle <= cycle + 1;
    if (mon_epoch != core_epoch) begin
      mon_epoch = core_epoch;
      since_core_reset = 0;
      llr_quiet = 1'b1;
      llr_item = restart_item;
      prev_llr_stall = 1'b0;
      ready_reported = 1'b0;
    end else if (since_core_reset < 1000) begin
      since_core_reset++;
    end
    settled = since_core_reset >= SETTLE_EDGES;

    if (settled) begin
      // no stream takes a beat in reset or with run clear
      if (run_clear && (grid_ready || chan_ready || dec_ready)) begin
        if (!ready_reported) begin
          fail($sformatf("ready high (grid %0b chan %0b dec %0b) in core reset or with CONTROL.run clear",
                         grid_ready, chan_ready, dec_ready));
        end
        ready_reported = 1'b1;
      end else begin
        ready_reported = 1'b0;
      end

      // no LLR from a core reset until the next descriptor
      if (llr_quiet && llr_valid) fail("llr_valid high after a core reset, before the next descriptor");

      // the LLR stream holds valid, data and last while stalled
      if (prev_llr_stall) begin
        if (!llr_valid) fail("llr_valid dropped without a transfer");
        else if (llr_data != prev_llr_data || llr_last != prev_llr_last)
          fail($sformatf("llr_data/llr_last changed while stalled: 0x%018h/%0b to 0x%018h/%0b", prev_llr_data,
                         prev_llr_last, llr_data, llr_last));
      end
      prev_llr_stall = llr_valid && !llr_ready;
      prev_llr_data = llr_data;
      prev_llr_last = llr_last;

      // first llr_valid of each allocation
      if (llr_valid) begin
        n = current_llr_item();
        if (n >= 0 && !item_llr_started[n]) begin
          item_llr_started[n] = 1'b1;
          item_first_llr[n] = cycle;
        end
      end

      if (llr_valid && llr_ready) begin
        progress_cycle = cycle;
        llr_transfer(llr_data, llr_last);
      end

      if (dec_valid && dec_ready) llr_quiet = 1'b0;
    end else begin
      prev_llr_stall = 1'b0;
    end

    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles; dec item %0d beat %0d, grid item %0d beat %0d, chan item %0d beat %0d, llr item %0d of %0d",
                     STALL_LIMIT, dec_item, dec_beat, packet_source[0].item, packet_source[0].beat,
                     packet_source[1].item, packet_source[1].beat, llr_item, items));
      end_run();
    end
  end

  // ------------------------------------------------------------------
  // Register port: requester and four-phase monitor

  int       cmon_epoch;
  int       since_cfg_reset;
  logic     prev_req;
  logic     prev_ack;
  bit       reg_busy;
  realtime  req_rise_time;
  realtime  ack_rise_time;

  always @(posedge reg_req) req_rise_time = $realtime;
  always @(posedge reg_ack) ack_rise_time = $realtime;

  initial begin
    cmon_epoch = 0;
    since_cfg_reset = -1;
    prev_req = 1'b0;
    prev_ack = 1'b0;
  end

  always @(posedge cfg_clk) begin : cfg_monitor
    if (cmon_epoch != cfg_epoch) begin
      cmon_epoch = cfg_epoch;
      since_cfg_reset = 0;
    end else if (since_cfg_reset < 1000) begin
      since_cfg_reset++;
    end
    if (since_cfg_reset >= SETTLE_EDGES) begin
      if ((since_cfg_reset == SETTLE_EDGES || !cfg_rst_n) && reg_ack) fail("reg_ack high in register-port reset");
      if (since_cfg_reset > SETTLE_EDGES) begin
        if (reg_ack && !prev_ack && !prev_req) fail("reg_ack rose without reg_req");
        if (!reg_ack && prev_ack && prev_req) fail("reg_ack fell while reg_req was high");
      end
    end
    if (reg_ack != prev_ack && llr_item >= released && dec_item >= released) progress_cycle = cycle;
    prev_req = reg_req;
    prev_ack = reg_ack;
  end

  // Register server: the one process that drives the register port
  localparam int K_RAW = 0;
  localparam int K_TRACKED = 1;
  localparam int K_CHECK = 2;

  int          srv_kind;
  bit          srv_write;
  logic [7:0]  srv_addr;
  logic [31:0] srv_wdata;
  logic [31:0] srv_rdata;
  bit          srv_acked;
  int          srv_posted;
  int          srv_served;

  initial begin : register_server
    int          cfg_start;
    int          core_start;
    int          waited;
    bit          acked;
    logic [31:0] rdata;
    logic [31:0] want;
    logic [31:0] mask;
    string       what;

    forever begin
      @(posedge cfg_clk);
      if (srv_served != srv_posted) begin
        what = $sformatf("%s of %s", string'(srv_write ? "write" : "read"), register_name(srv_addr));
        acked = 1'b0;
        rdata = 32'h0;
        cfg_start = cfg_epoch;
        core_start = core_epoch;

        // drive a while after the edge, as the register bus would, and sample at the edges
        #(REG_DRIVE_NS);
        reg_req = 1'b1;
        reg_write = srv_write;
        reg_addr = srv_addr;
        reg_wdata = srv_write ? srv_wdata : random_word(R_REG);
        if (srv_write && srv_addr == A_CONTROL && srv_wdata[0]) run_clear = 1'b0;

        // wait for the acknowledge
        waited = 0;
        while (1) begin
          @(posedge cfg_clk);
          if (cfg_epoch != cfg_start) break;
          if (reg_ack) begin
            acked = 1'b1;
            rdata = reg_rdata;
            break;
          end
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("no reg_ack for the %s", what));
            break;
          end
        end
        if (acked && srv_write && srv_addr == A_CONTROL && !srv_wdata[0]) run_clear = 1'b1;

        // drop the request and wait for the acknowledge to fall
        #(REG_DRIVE_NS);
        reg_req = 1'b0;
        reg_write = random_word(R_REG) > 32'h8000_0000;
        reg_addr = 8'(random_word(R_REG));
        reg_wdata = random_word(R_REG);
        if (acked) begin
          waited = 0;
          while (1) begin
            @(posedge cfg_clk);
            if (cfg_epoch != cfg_start || !reg_ack) break;
            waited++;
            if (waited > REG_TIMEOUT) begin
              fail($sformatf("reg_ack stuck high after the %s", what));
              break;
            end
          end
        end

        // a tracked write updates the model unless a core reset came between
        if (srv_kind != K_RAW && cfg_epoch == cfg_start) begin
          if (!acked) fail($sformatf("the %s was not acknowledged", what));
          else if (srv_write && core_epoch == core_start) model_write(srv_addr, srv_wdata);
        end
        if (srv_kind == K_CHECK && acked) begin
          fold_items();
          want = model_read(srv_addr, mask);
          if ((rdata & mask) != (want & mask))
            fail($sformatf("%s reads 0x%08h, expected 0x%08h (bits 0x%08h)", register_name(srv_addr), rdata, want,
                           mask));
        end
        srv_rdata = rdata;
        srv_acked = acked;
        srv_served = srv_posted;
      end
    end
  end

  // Post one access to the server and wait for it; reg_req rises just after the next cfg_clk edge
  task automatic reg_op(input int kind, input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked);
    int ticket;
    while (reg_busy) @(posedge cfg_clk);
    reg_busy = 1'b1;
    srv_kind = kind;
    srv_write = write;
    srv_addr = addr;
    srv_wdata = wdata;
    srv_posted = srv_posted + 1;
    ticket = srv_posted;
    while (srv_served != ticket) @(posedge cfg_clk);
    rdata = srv_rdata;
    acked = srv_acked;
    reg_busy = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_op(K_TRACKED, 1'b1, addr, data, unused, acked);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    bit acked;
    reg_op(K_TRACKED, 1'b0, addr, 32'h0, data, acked);
  endtask

  task automatic check_reg(input logic [7:0] addr);
    logic [31:0] seen;
    bit acked;
    reg_op(K_CHECK, 1'b0, addr, 32'h0, seen, acked);
  endtask

  function automatic bit listed(input int a);
    if (a < 5) return 1;
    if (a >= 8'h10 && a < 8'h30) return (a - 16) % 4 != 3;
    if (a >= 8'h30 && a < 8'h50) return (a - 48) % 4 < 2;
    return 0;
  endfunction

  task automatic check_registers(input bit reserved_too);
    for (int a = 0; a < 256; a++) if (reserved_too || listed(a)) check_reg(8'(a));
  endtask

  // Stage a set and commit it
  task automatic set_config(input int c, input logic [31:0] amp, input logic [31:0] mod);
    int epoch;
    epoch = core_epoch;
    write_reg(stage_amp_addr(c), amp);
    if (core_epoch != epoch) return;
    write_reg(stage_mod_addr(c), mod);
    if (core_epoch != epoch) return;
    write_reg(commit_addr(c), 32'h1);
  endtask

  // Commit each carrier's set before the dec source reaches an allocation that needs another one
  initial begin : config_agent
    int n;
    int epoch;
    forever begin
      @(posedge cfg_clk);
      if ((agent_on || agent_request) && cfg_wanted >= 0 && !reg_busy) begin
        n = cfg_wanted;
        epoch = core_epoch;
        $display("[%0d] committing carrier %0d for %s", cycle, carrier_of(n), item_name(n));
        set_config(carrier_of(n), item_amp[n], item_mod[n]);
        if (core_epoch == epoch) cfg_wanted = -1;
      end
    end
  end

  // Background reads while traffic runs
  bit bg_on;
  bit bg_running;

  initial begin : background_reader
    logic [31:0] value;
    bit acked;
    bg_running = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (bg_on) begin
        bg_running = 1'b1;
        reg_op(K_RAW, 1'b0, (random_below(R_REG, 2) == 0) ? A_STATUS : A_ALLOC_COUNT, 32'h0, value, acked);
        bg_running = 1'b0;
      end
    end
  end

  task automatic background_stop();
    bg_on = 1'b0;
    while (bg_running) @(posedge cfg_clk);
  endtask

  // ------------------------------------------------------------------
  // Sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_complete(input int first, input int last);
    bit all;
    while (1) begin
      all = 1'b1;
      for (int n = first; n < last; n++) begin
        if (!item_complete(n)) begin
          all = 1'b0;
          break;
        end
      end
      if (all) break;
      @(posedge clk);
    end
    fold_items();
  endtask

  // Hold the block idle, and check that no gated clock runs while it has no work
  // Run is cleared first, so that the readies and with them the port
  // registers' gates drop. Every allocation must have finished, and the task
  // holds the register port for the window. The edges are counted only where
  // watchers have registered in gate_watch.
  int idle_windows;

  function automatic bit ports_quiet();
    if (grid_valid || chan_valid || dec_valid || llr_valid || reg_req || reg_ack) return 0;
    return rst_n && cfg_rst_n;
  endfunction

  task automatic idle_window(input string where);
    bit     run_was;
    bit     busy_seen;
    longint edges;

    run_was = model_run;
    if (run_was) write_reg(A_CONTROL, 32'h0);
    while (reg_busy) @(posedge cfg_clk);
    reg_busy = 1'b1;
    for (int n = epoch_first; n < items; n++) begin
      if (!item_complete(n)) fail($sformatf("%s: idle window with %s unfinished", where, item_name(n)));
    end

    // settle, then watch
    busy_seen = 1'b0;
    repeat (GATE_SETTLE) begin
      @(negedge clk);
      if (!ports_quiet()) busy_seen = 1'b1;
    end
    gate_watch::idle_edges = 0;
    gate_watch::watching = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (!ports_quiet()) busy_seen = 1'b1;
    end
    gate_watch::watching = 1'b0;
    edges = gate_watch::idle_edges;
    idle_windows++;

    if (busy_seen) fail($sformatf("%s: a stream, the register port or a reset was active in the idle window", where));
    if (gate_watch::gates == 0) begin
      $display("[%0d] idle window %s: %0d cycles", cycle, where, IDLE_CYCLES);
    end else if (edges != 0) begin
      fail($sformatf("%s: %0d gated clock edges in %0d idle cycles, the first from %s", where, edges, IDLE_CYCLES,
                     gate_watch::first_gate));
    end else begin
      $display("[%0d] idle window %s: no gated clock edge in %0d cycles", cycle, where, IDLE_CYCLES);
    end
    reg_busy = 1'b0;
    if (run_was) write_reg(A_CONTROL, 32'h1);
  endtask

  // Have the agent program the first set of each carrier, release the allocations and set run
  task automatic start_traffic(input int first, input int last);
    bit done [CARRIERS];
    int c;
    for (int i = 0; i < CARRIERS; i++) done[i] = 1'b0;
    for (int n = first; n < last; n++) begin
      c = carrier_of(n);
      if (!item_gate[n] || done[c]) continue;
      done[c] = 1'b1;
      while (model_active_amp[c] != item_amp[n] || model_active_mod[c] != item_mod[n]) begin
        cfg_wanted = n;
        agent_request = 1'b1;
        @(posedge cfg_clk);
      end
    end
    agent_request = 1'b0;
    released = items;
    if (!model_run) write_reg(A_CONTROL, 32'h1);
  endtask

  task automatic run_cases(input string names [$]);
    int first;
    first = items;
    foreach (names[i]) void'(add_item(names[i]));
    start_traffic(first, items);
    wait_complete(first, items);
  endtask

  function automatic void set_gaps(input int stream, input int percent, input int shortest, input int longest);
    gap_percent[stream] = percent;
    gap_min[stream] = shortest;
    gap_max[stream] = longest;
  endfunction

  realtime core_rise_time;
  realtime cfg_rise_time;

  always @(posedge rst_n) core_rise_time = $realtime;
  always @(posedge cfg_rst_n) cfg_rise_time = $realtime;

  // The access after a reset must have raised reg_req in the first cfg_clk cycle
  function automatic void first_access_check(input realtime reset_end);
    realtime delay;
    delay = req_rise_time - reset_end;
    $display("[%0d] first access: reg_req rose %0.3f ns after the reset ended", cycle, delay);
    if (delay < 0.0 || delay > cfg_period + REG_DRIVE_NS + 0.01)
      fail($sformatf("the access after the reset did not start in the first cfg_clk cycle (%0.3f ns)", delay));
  endfunction

  // Registers read back after a core reset, then run set again
  task automatic after_core_reset(input string next_case);
    logic [31:0] seen;
    int n;

    // an access in the first cfg_clk cycle after the reset ends
    write_reg(stage_amp_addr(7), 32'h1357_9BDF);
    first_access_check(core_rise_time);
    read_reg(stage_amp_addr(7), seen);
    if (seen != 32'h1357_9BDF) fail($sformatf("STAGE_AMP[7] written right after a core reset reads 0x%08h", seen));
    check_registers(1'b0);
    write_reg(stage_amp_addr(7), DEFAULT_AMP);
    idle_window("after the core reset");

    // the next allocation, exact
    n = add_item(next_case);
    start_traffic(n, n + 1);
    wait_complete(n, n + 1);
  endtask

  // ------------------------------------------------------------------
  // Tests

  string workload_cases [5] = '{"wl0", "wl1", "wl2", "wl0", "wl1"};

  task automatic test_workload();
    int first;
    longint span;
    first = items;
    foreach (workload_cases[i]) void'(add_item(workload_cases[i]));
    start_traffic(first, items);
    wait_complete(first, items);
    span = item_last_llr[items - 1] - item_last_llr[first];
    $display("FIGURE alloc_cycles %0d", (span + (items - first - 1) / 2) / (items - first - 1));
  endtask

  task automatic test_sweep();
    for (int s = 0; s < 3; s++) set_gaps(s, 12, 1, 6);
    run_cases('{"k40", "k56", "k112", "k144", "k160", "krand0", "krand1", "nre1", "nre_odd", "ncb_min", "ncb_mid",
                "rv3", "saturate"});
  endtask

  task automatic test_backpressure();
    string train [4] = '{"k40", "k56", "k144", "rand2"};
    int first;
    llr_mode = 2;
    for (int s = 0; s < 3; s++) set_gaps(s, 5, 1, 4);
    run_cases('{"k40", "k144", "rand1", "krand0", "nre_odd", "rand3", "rand0", "wl2"});
    idle_window("after mixed allocations");

    // long trains of one short shape, so that any credit lost or gained per allocation adds up
    $display("[%0d] 24 allocations of k40, then 24 of k144", cycle);
    first = items;
    for (int i = 0; i < 48; i++) void'(add_item(i < 24 ? "k40" : "k144"));
    start_traffic(first, items);
    wait_complete(first, items);
    idle_window("after the trains");

    // a slow drain keeps the output FIFO full, where one credit too many overwrites a beat
    $display("[%0d] 40 short allocations against a slow drain", cycle);
    llr_mode = 3;
    first = items;
    for (int i = 0; i < 40; i++) void'(add_item(train[i % 4]));
    start_traffic(first, items);
    wait_complete(first, items);
  endtask

  task automatic test_lategrid();
    string names [6] = '{"k56", "krand0", "rand4", "nre_odd", "k160", "rand1"};
    int first;
    int n;
    set_gaps(1, 2, 40, 300);
    set_gaps(2, 2, 40, 300);
    first = items;
    foreach (names[i]) begin
      n = add_item(names[i]);
      item_grid_delay[n] = int'(meta[item_slot[n]][M_K]) + 3 + 20 + random_below(R_TEST, 200);
    end
    start_traffic(first, items);
    wait_complete(first, items);
  endtask

  task automatic test_malformed();
    string bad [13] = '{"bad_k", "bad_f", "bad_ncb", "bad_nre", "skip", "cb_short", "cb_long", "grid_short",
                        "grid_long", "chan_short", "k40", "k56", "wl0"};
    string good [6] = '{"k40", "k56", "rand2", "rand5", "k144", "rand0"};
    int first;
    int n;
    logic [3:0] flags;
    logic [31:0] seen;
    string what;

    agent_on = 1'b1;
    foreach (bad[i]) begin
      first = items;
      n = add_item(bad[i]);

      // the last entries reuse good cases: a reserved near modulation, dec_last on the first
      // descriptor beat, and grid and channel packets longer than 1,024 beats
      what = "";
      if (i == 10) begin
        item_mod[n] = item_mod[n] | 32'h3;
        item_flags[n] = 4'h1;
        item_discard[n] = 1'b1;
        what = " with a reserved near modulation";
      end
      if (i == 11) begin
        item_dec_beats[n] = 1;
        item_flags[n] = 4'h2;
        item_discard[n] = 1'b1;
        what = " with dec_last on the first descriptor beat";
      end
      if (i == 12) begin
        item_extra_beats[n] = 37;
        item_flags[n] = 4'hC;
        what = " with grid and channel packets of 1,061 beats";
      end
      void'(add_item(good[i % 6]));
      $display("[%0d] malformed input: %s%s, then %s", cycle, bad[i], what, good[i % 6]);
      start_traffic(first, items);
      wait_complete(first, items);

      // flags, counters, and a write-one clear
      flags = item_flags[n];
      check_reg(A_ERROR);
      check_reg(A_DISCARD_COUNT);
      check_reg(A_ALLOC_COUNT);
      if (flags != 0) begin
        write_reg(A_ERROR, {28'h0, flags});
        read_reg(A_ERROR, seen);
        if (seen[3:0] != 4'h0) fail($sformatf("ERROR reads 0x%0h after clearing 0x%0h", seen[3:0], flags));
      end
      idle_window($sformatf("after %s", bad[i]));
    end
  endtask

  // DISCARD_COUNT of a skip allocation whose grid and channel packets are held back
  // The count moves when the discarded allocation's last packet ends (interface guide,
  // Registers), not when its dec packet ends.
  task automatic discard_count_is(input int want, input string when);
    logic [31:0] seen;
    read_reg(A_DISCARD_COUNT, seen);
    $display("[%0d] DISCARD_COUNT %0d %s", cycle, seen, when);
    if (seen != 32'(want)) fail($sformatf("DISCARD_COUNT reads %0d %s, expected %0d", seen, when, want));
  endtask

  task automatic discard_held();
    string stream_name [2] = '{"grid", "channel"};
    int n;
    int m;

    agent_on = 1'b1;
    for (int g = 0; g < 2; g++) begin
      n = add_item("skip");
      item_hold[0][n] = 1'b1;
      item_hold[1][n] = 1'b1;
      void'(add_item("k40"));
      $display("[%0d] skip with its grid and channel packets held, the %s packet let go first", cycle,
               stream_name[g]);
      start_traffic(n, items);

      // both packets held
      while (!item_dec_done[n]) @(posedge clk);
      wait_cycles(200);
      discard_count_is(g, "200 cycles after the skip's dec packet, grid and channel packets held");

      // one packet ended, the other held
      item_hold[g][n] = 1'b0;
      while (!item_pkt_done[g][n]) @(posedge clk);
      wait_cycles(200);
      discard_count_is(g, $sformatf("200 cycles after the skip's %s packet, %s packet held", stream_name[g],
                                    stream_name[1 - g]));

      // both ended, with a margin for the store's port register and the count's registers
      item_hold[1 - g][n] = 1'b0;
      while (!item_pkt_done[1 - g][n]) @(posedge clk);
      wait_cycles(20);
      discard_count_is(g + 1, "after both packets of the skip ended");
      wait_complete(n, items);
      check_reg(A_DISCARD_COUNT);
      check_reg(A_ALLOC_COUNT);
      check_reg(A_ERROR);
    end

    // a skip behind an allocation that still holds its LLRs is counted before that allocation ends
    llr_hold = 1'b1;
    n = add_item("k40");
    m = add_item("skip");
    $display("[%0d] skip behind %s, llr_ready held low", cycle, item_name(n));
    start_traffic(n, items);
    while (!item_dec_done[m] || !item_pkt_done[0][m] || !item_pkt_done[1][m]) @(posedge clk);
    wait_cycles(20);
    discard_count_is(3, $sformatf("after the skip's packets ended, %s holding its LLRs", item_name(n)));
    check_reg(A_ALLOC_COUNT);
    llr_hold = 1'b0;
    wait_complete(n, items);

    // the same with grid and channel packets of one beat: the store takes each beat into its
    // port register while it still holds the allocation ahead's packets, and both packets have
    // then ended (interface guide, Requests that meet), so the skip is counted before the
    // allocation ahead has issued its REs
    llr_hold = 1'b1;
    n = add_item("k160");
    m = add_item("skip");
    item_extra_beats[m] = 1 - int'(meta[item_slot[m]][M_GRID]);
    if (packet_beats(0, m) != 1 || packet_beats(1, m) != 1)
      fail($sformatf("%s: packets of %0d and %0d beats, one beat each intended", item_name(m), packet_beats(0, m),
                     packet_beats(1, m)));
    $display("[%0d] skip with one-beat packets behind %s, llr_ready held low", cycle, item_name(n));
    start_traffic(n, items);
    while (!item_dec_done[m] || !item_pkt_done[0][m] || !item_pkt_done[1][m]) @(posedge clk);
    wait_cycles(20);
    if (item_complete(n)) fail($sformatf("%s ended before the skip's packets had ended", item_name(n)));
    discard_count_is(4, $sformatf("after the skip's one-beat packets ended, %s holding its LLRs", item_name(n)));
    check_reg(A_ALLOC_COUNT);
    llr_hold = 1'b0;
    wait_complete(n, items);
  endtask

  // Two discarded allocations in a row, with the channel slower than the grid and dec streams
  // Each discard must leave the following allocation intact (interface guide, Malformed input),
  // so the legal allocations after the pair are exact and raise no flag.
  task automatic discard_pairs();
    string first_bad [3] = '{"skip", "bad_k", "skip"};
    string second_bad [3] = '{"skip", "bad_f", "cb_short"};
    string good [3] = '{"k40", "k56", "rand2"};
    int first;
    logic [3:0] flags;

    agent_on = 1'b1;
    set_gaps(2, 60, 3, 6);
    foreach (first_bad[i]) begin
      first = items;
      void'(add_item(first_bad[i]));
      void'(add_item(second_bad[i]));
      foreach (good[j]) void'(add_item(good[j]));
      $display("[%0d] %s and %s discarded in a row, then k40, k56 and rand2, channel slow", cycle, first_bad[i],
               second_bad[i]);
      start_traffic(first, items);
      wait_complete(first, items);

      // check that the dec stream ran ahead of the channel in both discards
      flags = 4'h0;
      for (int n = first; n < first + 2; n++) begin
        if (item_pkt_end[1][n] <= item_dec_last_cycle[n])
          fail($sformatf("%s: channel packet ended in cycle %0d, before its dec packet (cycle %0d)", item_name(n),
                         item_pkt_end[1][n], item_dec_last_cycle[n]));
        flags = flags | item_flags[n];
      end

      // flags and counters, then clear the flags
      check_reg(A_ERROR);
      check_reg(A_DISCARD_COUNT);
      check_reg(A_ALLOC_COUNT);
      if (flags != 0) write_reg(A_ERROR, {28'h0, flags});
      idle_window($sformatf("after %s and %s", first_bad[i], second_bad[i]));
    end
  endtask

  // The held skips come first, so that their counts start from zero
  task automatic test_discards();
    discard_held();
    discard_pairs();
  endtask

  // Commit the other set while the commit case's descriptor arrives, at every offset in the window
  task automatic test_commit();
    int s;
    int c;
    int n;
    int gen_old;
    int gen_seen;
    int latency;
    int offset;
    int before_count;
    int window_old;
    int window_new;
    int after_count;
    bit a_active;
    bit took_new;
    bit acked;
    logic [31:0] amp_new;
    logic [31:0] mod_new;
    logic [31:0] seen;
    longint planned;
    realtime t_req;
    realtime t_ack;
    bit covered [160];
    int lowest;
    int highest;
    int bias;
    int target;
    int d;
    int missing;

    s = case_slot("commit");
    c = int'(meta[s][M_CARRIER]);
    set_config(c, meta[s][M_AMP], meta[s][M_MOD]);
    write_reg(A_CONTROL, 32'h1);
    a_active = 1'b1;

    // measure request to acknowledge
    write_reg(stage_amp_addr(c), meta[s][M_ALT_AMP]);
    latency = int'((ack_rise_time - req_rise_time) / clk_period);
    $display("[%0d] reg_req to reg_ack: %0d cycles", cycle, latency);

    // aim each commit at the first offset not yet seen, corrected by the last miss
    for (int i = 0; i < 160; i++) covered[i] = 1'b0;
    lowest = -6;
    highest = latency + 6;
    bias = 0;
    before_count = 0;
    window_old = 0;
    window_new = 0;
    after_count = 0;
    for (int iteration = 0; iteration < 3 * (highest - lowest + 1); iteration++) begin
      target = lowest;
      while (target <= highest && covered[target + 16]) target++;
      if (target > highest) break;
      d = target - bias;
      amp_new = a_active ? meta[s][M_ALT_AMP] : meta[s][M_AMP];
      mod_new = a_active ? meta[s][M_ALT_MOD] : meta[s][M_MOD];
      write_reg(stage_amp_addr(c), amp_new);
      write_reg(stage_mod_addr(c), mod_new);
      gen_old = model_gen[c];

      // the commit's reg_req will rise at the second cfg_clk edge from here
      @(posedge cfg_clk);
      planned = cycle + longint'(2.0 * cfg_period / clk_period) + d - 2;
      n = add_item("commit");
      item_gate[n] = 1'b0;
      item_either[n] = 1'b1;
      item_dec_not_before[n] = planned;
      released = items;
      @(posedge cfg_clk);
      #1.0;
      reg_op(K_RAW, 1'b1, commit_addr(c), 32'h1, seen, acked);
      if (!acked) fail("COMMIT write not acknowledged");
      t_req = req_rise_time;
      t_ack = ack_rise_time;
      model_write(commit_addr(c), 32'h1);

      // the generation that the descriptor took
      while (!item_dec_done[n]) @(posedge clk);
      read_reg(A_STATUS, seen);
      gen_seen = int'(seen[23:16]);
      if (int'(seen[10:8]) != c) fail($sformatf("STATUS carrier %0d, expected %0d", seen[10:8], c));
      wait_complete(n, n + 1);

      offset = int'($floor((item_b1_time[n] - t_req) / clk_period));
      bias = offset - d;
      if (offset >= -16 && offset < 144) covered[offset + 16] = 1'b1;
      took_new = gen_seen == model_gen[c];
      if (gen_seen != gen_old && gen_seen != model_gen[c]) begin
        fail($sformatf("STATUS generation %0d, expected %0d or %0d", gen_seen, gen_old, model_gen[c]));
      end else if (took_new != (a_active ? item_alt_ok[n] : item_main_ok[n])
                   || took_new == (a_active ? item_main_ok[n] : item_alt_ok[n])) begin
        fail($sformatf("offset %0d: STATUS generation %0d says the %s set, LLRs match llr.hex %0b llr_alt.hex %0b",
                       offset, gen_seen, took_new ? "new" : "old", item_main_ok[n], item_alt_ok[n]));
      end
      if (item_b1_time[n] < t_req) begin
        before_count++;
        if (took_new) fail($sformatf("descriptor accepted %0d cycles before reg_req took the new set", -offset));
      end else if (item_b1_time[n] > t_ack) begin
        after_count++;
        if (!took_new) fail($sformatf("descriptor accepted after reg_ack took the old set (offset %0d)", offset));
      end else if (took_new) begin
        window_new++;
      end else begin
        window_old++;
      end
      $display("[%0d] commit offset %0d cycles (reg_ack at %0d): generation %0d, %s set", cycle, offset,
               int'((t_ack - t_req) / clk_period), gen_seen, took_new ? "new" : "old");
      a_active = !a_active;
    end
    missing = 0;
    for (int o = lowest; o <= highest; o++) if (!covered[o + 16]) missing++;
    $display("[%0d] commit sweep over offsets %0d to %0d: %0d before reg_req, %0d old and %0d new in the window, %0d after reg_ack, %0d offsets missed",
             cycle, lowest, highest, before_count, window_old, window_new, after_count, missing);
    if (missing > 0) fail($sformatf("commit sweep missed %0d offsets", missing));
    if (before_count == 0 || after_count == 0 || window_old + window_new == 0)
      fail("commit sweep did not cover the window from before reg_req to after reg_ack");
    check_registers(1'b0);
  endtask

  task automatic test_reset_core();
    string after [4] = '{"k40", "k56", "nre_odd", "rand2"};
    string names [5] = '{"rand0", "rand1", "rand3", "k144", "rand4"};
    int n;
    int first;
    int target;

    agent_on = 1'b1;
    for (int scenario = 0; scenario < 4; scenario++) begin
      case (scenario)
        0: begin
          n = add_item("krand1");
          start_traffic(n, n + 1);
          while (!item_dec_done[n]) @(posedge clk);
          wait_cycles(1500);
          $display("[%0d] core reset during the encode of %s", cycle, item_name(n));
        end
        1: begin
          n = add_item("ncb_min");
          start_traffic(n, n + 1);
          while (!item_llr_started[n]) @(posedge clk);
          wait_cycles(5);
          llr_hold = 1'b1;
          wait_cycles(80);
          $display("[%0d] core reset in the cancel phase of %s, pipeline stalled by llr_ready", cycle, item_name(n));
        end
        2: begin
          n = add_item("k160");
          item_grid_stop[n] = 6;
          start_traffic(n, n + 1);
          while (item_pkt_beats[0][n] < 6 || item_pkt_beats[1][n] < 6) @(posedge clk);
          wait_cycles(30);
          $display("[%0d] core reset with grid and channel words half assembled (6 beats)", cycle);
        end
        default: begin
          llr_mode = 1;
          for (int s = 0; s < 3; s++) set_gaps(s, 10, 1, 8);
          first = items;
          foreach (names[i]) void'(add_item(names[i]));
          start_traffic(first, items);
          target = 300 + random_below(R_TEST, 3000);
          wait_cycles(target);
          $display("[%0d] core reset at a random point, %0d cycles into traffic", cycle, target);
        end
      endcase
      core_reset(40.0);
      llr_hold = 1'b0;
      after_core_reset(after[scenario]);
    end

    // random traffic on after the last reset
    run_cases('{"k40", "rand5"});
  endtask

  // Keep small allocations flowing on carriers whose sets do not clash
  bit    traffic_on;
  string traffic_pool [$];

  initial begin : traffic_feeder
    int n;
    forever begin
      @(posedge clk);
      if (traffic_on && items - llr_item < 3 && traffic_pool.size() > 0) begin
        n = add_item(traffic_pool[random_below(R_TEST, traffic_pool.size())]);
        released = items;
      end
    end
  end

  function automatic void pick_pool(input string candidates [$]);
    logic [31:0] amp [CARRIERS];
    logic [31:0] mod [CARRIERS];
    bit used [CARRIERS];
    int s;
    int c;
    traffic_pool.delete();
    for (int i = 0; i < CARRIERS; i++) used[i] = 1'b0;
    foreach (candidates[i]) begin
      s = case_slot(candidates[i]);
      c = int'(meta[s][M_CARRIER]);
      if (used[c] && (amp[c] != meta[s][M_AMP] || mod[c] != meta[s][M_MOD])) continue;
      used[c] = 1'b1;
      amp[c] = meta[s][M_AMP];
      mod[c] = meta[s][M_MOD];
      traffic_pool.push_back(candidates[i]);
    end
  endfunction

  task automatic start_pool_traffic();
    int first;
    first = items;
    foreach (traffic_pool[i]) void'(add_item(traffic_pool[i]));
    start_traffic(first, items);
    traffic_on = 1'b1;
  endtask

  task automatic stop_pool_traffic();
    traffic_on = 1'b0;
    @(posedge clk);
    wait_complete(epoch_first, items);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] seen;
    bit acked;
    bit acked_read;
    real offset;

    pick_pool('{"k40", "k56", "k112", "k144", "rand2", "rand5", "ncb_min", "rand0", "rand4"});
    for (int s = 0; s < 3; s++) set_gaps(s, 8, 1, 5);
    start_pool_traffic();

    for (int i = 0; i < 12; i++) begin
      old = model_stage_amp[7];
      value = 32'hC0DE_0000 | 32'(i);
      offset = 0.213 + 0.77 * real'(i);
      acked = 1'b0;
      fork
        reg_op(K_RAW, 1'b1, stage_amp_addr(7), value, seen, acked);
        begin
          @(posedge reg_req);
          repeat (i) @(posedge cfg_clk);
          #(offset);
          $display("[%0d] cfg_rst_n low for 30 ns, %0d cfg_clk cycles into a write", cycle, i);
          cfg_rst_n = 1'b0;
          #30.0;
          cfg_rst_n = 1'b1;
        end
      join

      // an access in the first cfg_clk cycle after the reset ends
      reg_op(K_RAW, 1'b0, stage_amp_addr(7), 32'h0, seen, acked_read);
      first_access_check(cfg_rise_time);
      if (!acked_read) fail("read right after a register-port reset not acknowledged");
      else if (seen != value && (acked || seen != old))
        fail($sformatf("STAGE_AMP[7] reads 0x%08h after an interrupted write of 0x%08h (old 0x%08h, acknowledged %0b)",
                       seen, value, old, acked));
      $display("[%0d] write %s before the reset, STAGE_AMP[7] then reads the %s value", cycle,
               string'(acked ? "acknowledged" : "not acknowledged"), string'(seen == value ? "new" : "old"));
      model_stage_amp[7] = seen;

      // the core is untouched
      check_reg(A_CONTROL);
      write_reg(stage_amp_addr(7), 32'h0BAD_0000 | 32'(i));
      check_reg(stage_amp_addr(7));
    end
    stop_pool_traffic();
    check_registers(1'b0);
  endtask

  task automatic test_reset_both();
    logic [31:0] earlier;
    logic [31:0] seen;
    logic [31:0] written;
    bit acked;
    int n;
    int first;
    int target;
    string names [$];
    real offset;

    // rst_n alone in each cycle of a register transfer
    for (int i = 0; i < 10; i++) begin
      for (int op = 0; op < 2; op++) begin
        earlier = DEFAULT_AMP;
        if (op == 1) begin
          earlier = 32'h1111_0000 | 32'(i);
          write_reg(stage_amp_addr(4), earlier);
        end
        written = 32'h2222_0000 | 32'(i);
        offset = 0.123 + 0.81 * real'(i);
        acked = 1'b0;
        fork
          reg_op(K_RAW, op == 0, stage_amp_addr(4), written, seen, acked);
          begin
            @(posedge reg_req);
            repeat (i) @(posedge cfg_clk);
            #(offset);
            $display("[%0d] rst_n low for 40 ns, %0d cfg_clk cycles into a %s", cycle, i, string'(op == 0 ? "write" : "read"));
            rst_n = 1'b0;
            #40.0;
            rst_n = 1'b1;
          end
        join
        if (!acked) fail($sformatf("%s interrupted by a core reset not acknowledged", string'(op == 0 ? "write" : "read")));
        if (op == 1 && seen != earlier && seen != DEFAULT_AMP)
          fail($sformatf("read across a core reset returned 0x%08h, neither 0x%08h nor the default", seen, earlier));
        if (op == 1) $display("[%0d] read returned the value from %s the reset", cycle, string'(seen == earlier ? "before" : "after"));
        read_reg(stage_amp_addr(4), seen);
        if (seen != DEFAULT_AMP)
          fail($sformatf("STAGE_AMP[4] reads 0x%08h after a core reset during an access", seen));
        check_reg(A_CONTROL);
        check_reg(commit_addr(4));
        idle_window("after a core reset during an access");
      end
    end
    check_registers(1'b0);

    // both resets together from a random state
    agent_on = 1'b1;
    llr_mode = 1;
    for (int s = 0; s < 3; s++) set_gaps(s, 10, 1, 8);
    for (int r = 0; r < 3; r++) begin
      names = '{"rand0", "rand3", "k112", "rand4"};
      first = items;
      foreach (names[i]) void'(add_item(names[i]));
      start_traffic(first, items);
      bg_on = 1'b1;
      target = 200 + random_below(R_TEST, 2500);
      wait_cycles(target);
      @(posedge cfg_clk);
      #(0.417 + 0.73 * real'(r));
      $display("[%0d] rst_n and cfg_rst_n low together, %0d cycles into traffic", cycle, target);
      fork
        begin
          rst_n = 1'b0;
          cfg_rst_n = 1'b0;
          bg_on = 1'b0;
          #30.0;
          cfg_rst_n = 1'b1;
          #10.0;
          rst_n = 1'b1;
        end
        begin
          // the first access after the register port leaves reset, while the core is still in it
          if (r == 0) begin
            @(posedge cfg_rst_n);
            background_stop();
            reg_op(K_RAW, 1'b0, A_CONTROL, 32'h0, seen, acked);
            if (!acked) fail("read of CONTROL during a core reset not acknowledged");
            first_access_check(cfg_rise_time);
          end
        end
      join
      background_stop();
      if (r == 0) begin
        n = add_item("k40");
        start_traffic(n, n + 1);
        wait_complete(n, n + 1);
      end else begin
        after_core_reset("k56");
      end
    end
    llr_mode = 0;
    for (int s = 0; s < 3; s++) set_gaps(s, 0, 0, 0);
    run_cases('{"rand5"});
  endtask

  task automatic test_registers();
    logic [31:0] pattern;
    logic [31:0] seen;
    int n;
    int first;

    // reset values; the reserved addresses are read after the write pass
    $display("[%0d] reset values", cycle);
    check_registers(1'b0);

    // write every address, then read all back
    $display("[%0d] write and read back", cycle);
    for (int a = 1; a < 256; a++) begin
      if (a >= 8'h10 && a < 8'h30 && (a - 16) % 4 == 2) continue;
      if (a == A_ERROR) continue;
      pattern = {8'(a), 8'(~a), 8'(a ^ 8'h5A), 8'hC3};
      write_reg(8'(a), pattern);
    end
    check_registers(1'b1);
    for (int c = 0; c < CARRIERS; c++) begin
      write_reg(stage_amp_addr(c), ~model_stage_amp[c]);
      write_reg(stage_mod_addr(c), ~model_stage_mod[c]);
    end
    check_registers(1'b0);

    // commit each carrier
    $display("[%0d] commits", cycle);
    for (int c = 0; c < CARRIERS; c++) write_reg(commit_addr(c), 32'(c));
    check_registers(1'b0);
    write_reg(commit_addr(5), 32'h0);
    check_reg(commit_addr(5));

    // the 8-bit generation wraps
    for (int i = 0; i < 255; i++) write_reg(commit_addr(3), 32'hFFFF_FFFF);
    check_reg(commit_addr(3));
    check_reg(active_amp_addr(3));
    check_reg(A_STATUS);
    idle_window("after the register writes");

    // run bit
    write_reg(A_CONTROL, 32'hFFFF_FFFF);
    check_reg(A_CONTROL);
    write_reg(A_CONTROL, 32'hFFFF_FFFE);
    check_reg(A_CONTROL);

    // errors, counters and STATUS from traffic
    $display("[%0d] ERROR, counters and STATUS", cycle);
    agent_on = 1'b1;
    first = items;
    void'(add_item("bad_k"));
    void'(add_item("grid_short"));
    void'(add_item("skip"));
    void'(add_item("k40"));
    start_traffic(first, items);
    wait_complete(first, items);
    check_registers(1'b0);
    read_reg(A_ERROR, seen);
    if (seen[3:0] != 4'b0101) fail($sformatf("ERROR reads 0x%0h, expected 0x5", seen[3:0]));
    write_reg(A_ERROR, 32'h1);
    check_reg(A_ERROR);
    write_reg(A_ERROR, 32'h0);
    check_reg(A_ERROR);
    write_reg(A_ERROR, 32'hFFFF_FFFA);
    check_reg(A_ERROR);
    write_reg(A_ERROR, 32'h4);
    check_reg(A_ERROR);
    idle_window("after errors and counters");

    // read-only registers ignore writes
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    write_reg(A_ALLOC_COUNT, 32'hFFFF_FFFF);
    write_reg(A_DISCARD_COUNT, 32'hFFFF_FFFF);
    for (int c = 0; c < CARRIERS; c++) begin
      write_reg(active_amp_addr(c), 32'h0);
      write_reg(active_mod_addr(c), 32'h0);
    end
    check_registers(1'b0);

    // STATUS shows an allocation in progress
    n = add_item("krand1");
    start_traffic(n, n + 1);
    while (!item_dec_done[n]) @(posedge clk);
    read_reg(A_STATUS, seen);
    if (!seen[0]) fail("STATUS bit 0 clear during the encode of an allocation");
    if (int'(seen[10:8]) != carrier_of(n) || int'(seen[23:16]) != item_gen[n])
      fail($sformatf("STATUS 0x%08h during %s, expected carrier %0d generation %0d", seen, item_name(n),
                     carrier_of(n), item_gen[n]));
    wait_complete(n, n + 1);
    check_registers(1'b0);
  endtask

  task automatic test_random();
    string pool [$];
    int first;
    int n;
    int count;
    pool = '{"rand0", "rand1", "rand2", "rand3", "rand4", "rand5", "rand0", "rand1", "rand2", "rand3", "rand4",
             "rand5", "k40", "k56", "k112", "k144", "k160", "ncb_min"};
    agent_on = 1'b1;
    llr_mode = 1 + random_below(R_TEST, 2);
    for (int s = 0; s < 3; s++) set_gaps(s, random_below(R_TEST, 20), 1, 1 + random_below(R_TEST, 20));
    first = items;
    count = 16;
    for (int i = 0; i < count; i++) begin
      n = add_item(pool[random_below(R_TEST, pool.size())]);
      if (random_below(R_TEST, 5) == 0) item_grid_delay[n] = random_below(R_TEST, int'(meta[item_slot[n]][M_K]) + 50);
    end
    start_traffic(first, items);
    bg_on = 1'b1;

    // pause the streams a few times by clearing run
    for (int pause = 0; pause < 3; pause++) begin
      wait_cycles(400 + random_below(R_TEST, 1500));
      $display("[%0d] CONTROL.run cleared for a while", cycle);
      write_reg(A_CONTROL, 32'h0);
      wait_cycles(100 + random_below(R_TEST, 500));
      write_reg(A_CONTROL, 32'h1);
    end
    wait_complete(first, items);
    background_stop();
  endtask

  // ------------------------------------------------------------------
  // End of a run

  task automatic end_run();
    longint worst;
    longint latency;
    int k;
    worst = 0;
    for (int n = 0; n < items; n++) begin
      if (item_dead[n] || !item_llr_started[n] || !item_dec_done[n]) continue;

      // only allocations whose grid and channel packets ended before the encode did
      k = int'(meta[item_slot[n]][M_K]);
      if (!item_pkt_done[0][n] || !item_pkt_done[1][n]) continue;
      if (item_pkt_end[0][n] > item_dec_last_cycle[n] + k + 9) continue;
      if (item_pkt_end[1][n] > item_dec_last_cycle[n] + k + 9) continue;
      latency = item_first_llr[n] - item_dec_last_cycle[n];
      if (latency > worst) worst = latency;
    end
    $display("FIGURE far_to_llr_cycles %0d", worst);

    // every clock gate watched, and seen to run
    if (gate_watch::gates == 0) begin
      $display("%0d idle windows, no clock gate watched", idle_windows);
    end else begin
      $display("%0d clock gates watched, %0d idle windows", gate_watch::gates, idle_windows);
      if (gate_watch::gates != CLOCK_GATES)
        fail($sformatf("%0d clock gate cells watched, the design has %0d", gate_watch::gates, CLOCK_GATES));
      if (gate_watch::live != gate_watch::gates)
        fail($sformatf("%0d of %0d watched clock gates never ran", gate_watch::gates - gate_watch::live,
                       gate_watch::gates));
      if (idle_windows == 0) fail("no idle window in the run");
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish(0);
  endtask

  task automatic final_checks();
    wait_complete(epoch_first, items);
    idle_window("at the end of the run");
    wait_cycles(20);
    check_reg(A_ERROR);
    check_reg(A_DISCARD_COUNT);
    check_reg(A_ALLOC_COUNT);
    check_reg(A_STATUS);
    check_reg(A_CONTROL);
  endtask

  // ------------------------------------------------------------------
  // Main

  string all_cases [33] = '{"wl0", "wl1", "wl2", "k40", "k56", "k112", "k144", "k160", "krand0", "krand1", "nre1",
                            "nre_odd", "ncb_min", "ncb_mid", "rv3", "bad_k", "bad_f", "bad_ncb", "bad_nre", "skip",
                            "cb_short", "cb_long", "grid_short", "grid_long", "chan_short", "commit", "rand0",
                            "rand1", "rand2", "rand3", "rand4", "rand5", "saturate"};

  initial begin : main
    real phase;

    errors = 0;
    cycle = 0;
    progress_cycle = 0;
    idle_windows = 0;
    items = 0;
    released = 0;
    restart_item = 0;
    epoch_first = 0;
    case_total = 0;
    run_clear = 1'b1;
    cfg_wanted = -1;
    agent_on = 1'b1;
    agent_request = 1'b0;
    bg_on = 1'b0;
    traffic_on = 1'b0;
    reg_busy = 1'b0;
    srv_posted = 0;
    srv_served = 0;
    llr_hold = 1'b0;
    llr_mode = 0;
    llr_ready = 1'b0;
    llr_run_left = 0;
    llr_level = 1'b1;
    dec_epoch = -1;
    dec_item = 0;
    dec_beat = 0;
    dec_gap = 0;
    dec_valid = 1'b0;
    dec_last = 1'b0;
    dec_data = 64'h0;
    packet_source[0].valid = 1'b0;
    packet_source[1].valid = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 9'h0;
    req_rise_time = 0.0;
    ack_rise_time = 0.0;
    for (int s = 0; s < 3; s++) set_gaps(s, 0, 0, 0);
    model_defaults();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    cfg_timing(test_name, cfg_period, phase);
    seed_streams();
    clear_items();
    foreach (all_cases[i]) load_case(all_cases[i]);
    $display("leda_sic_tb: test %s, seed %0d, clk %0.3f ns, cfg_clk %0.3f ns from %0.2f ns", test_name, seed,
             clk_period, cfg_period, phase);

    // both resets from time zero
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #100.013;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    idle_window("after the first reset");

    case (test_name)
      "workload": test_workload();
      "sweep": test_sweep();
      "backpressure": test_backpressure();
      "lategrid": test_lategrid();
      "malformed": test_malformed();
      "discards": test_discards();
      "commit": test_commit();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    end_run();
  end

  // Hard limit on simulated time
  initial begin : time_limit
    #1ms;
    fail("watchdog: run exceeded 1 ms of simulated time");
    end_run();
  end

endmodule
