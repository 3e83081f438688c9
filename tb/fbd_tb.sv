`timescale 1ns/1ps

module fbd_tb;

  localparam int COMMANDS = 8192;
  localparam int REPORT_LIMIT = 10;
  localparam int ERROR_LIMIT = 40;
  localparam int FILL_LIST = 256;
  localparam int WINDOW = 16384;           // core cycles of the workload window
  localparam int STALL_LIMIT = 20000;      // core cycles without progress
  localparam real FABRIC_RATIO = 1071.8 / 943.4;

  localparam int MODE_STREAM = 0;          // idle gaps as written
  localparam int MODE_BACK_TO_BACK = 1;    // idle gaps dropped

  // CLOCKS AND RESETS
  real         core_period;
  real         fabric_period;
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  realtime     core_rise;                 // time of the last rising edge of each clock
  realtime     fabric_rise;

  // DESIGN PORTS
  logic        scan_en;
  logic [25:0] scan_in;
  logic [25:0] scan_out;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;

  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;

  logic [3:0]  pix_valid;
  logic [3:0]  pix_ready;
  logic [63:0] pix_data [0:3];
  logic [15:0] pix_tag [0:3];
  logic [3:0]  pix_last;
  logic [3:0]  pix_error;

  fbd_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arid     (axi_arid),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rid      (axi_rid),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .pix0_valid   (pix_valid[0]),
    .pix0_ready   (pix_ready[0]),
    .pix0_data    (pix_data[0]),
    .pix0_tag     (pix_tag[0]),
    .pix0_last    (pix_last[0]),
    .pix0_error   (pix_error[0]),
    .pix1_valid   (pix_valid[1]),
    .pix1_ready   (pix_ready[1]),
    .pix1_data    (pix_data[1]),
    .pix1_tag     (pix_tag[1]),
    .pix1_last    (pix_last[1]),
    .pix1_error   (pix_error[1]),
    .pix2_valid   (pix_valid[2]),
    .pix2_ready   (pix_ready[2]),
    .pix2_data    (pix_data[2]),
    .pix2_tag     (pix_tag[2]),
    .pix2_last    (pix_last[2]),
    .pix2_error   (pix_error[2]),
    .pix3_valid   (pix_valid[3]),
    .pix3_ready   (pix_ready[3]),
    .pix3_data    (pix_data[3]),
    .pix3_tag     (pix_tag[3]),
    .pix3_last    (pix_last[3]),
    .pix3_error   (pix_error[3])
  );

  // RUN SETTINGS
  string       case_name;
  string       test_name;
  int          seed;
  int          latency_min;
  int          latency_max;
  int          r_gap_percent;
  int          ar_gap_percent;
  int          ready_percent;
  int          request_limit;
  int          reset_at;
  int          stagger;                   // core cycles between the first superblocks of slices
  int          full_rate;                 // requests below this keep every link at one superblock in 128 cycles
  int          max_cycles;
  bit          figures_wanted;
  bit          verbose;
  int unsigned random_state;

  // COMMAND AND EXPECT VECTORS
  logic [79:0] commands [0:COMMANDS-1];
  logic [39:0] expects [0:COMMANDS-1];
  int          ordinal [0:COMMANDS-1];   // request number of each superblock request entry
  int          command_count;
  int          request_total;
  int          expect_total;
  int          config_end;                // entry of the first superblock request
  logic [31:0] fill_list [0:FILL_LIST];   // paced requests, then header fill group addresses
  bit          fill_check;
  int          paced_requests;
  int          fills_expected;
  int          fills_seen;
  bit          fill_list_bad;
  bit          vector_file_missing;      // set while the vectors load, reported at the end
  int          sweep_end;                 // end of the requests that follow the first configuration

  // Appended segment, from segment.hex: reset tests stop ahead of it, stream tests run it
  logic [31:0] segment_list [0:3];
  int          segment_entry;             // first command of the segment, -1 for none
  int          segment_first;             // first request of the segment
  int          segment_end;               // request after the segment's last
  int          segment_latency;           // memory latency from the segment's first request, 0 to keep
  int          segment_r_gap;             // R gap percentage from the segment's first request, -1 to keep
  int          segment_ar_gap;            // AR gap percentage from the segment's first request, -1 to keep
  int          segment_ready;             // link ready percentage from the segment's first request, -1 to keep
  int          segment_stagger;
  bit          segment_rate;              // every superblock of the segment within 128 cycles of the one before
  int          segment_floor_pixels;
  int          segment_ceiling_gap;
  bit          segment_figures;
  bit          segment_bad;
  int          base_requests;             // requests ahead of the segment
  int          base_end;                  // command entries ahead of the segment

  // SHARED STATE
  logic        checks_on;
  logic        random_inputs;
  int          bench_errors;
  string       first_error;
  int          floor_pixels;     // least pixels_per_kcycle that passes, 0 for none
  int          ceiling_gap;      // longest superblock_cycles that passes, 0 for none
  longint      core_cycle;
  longint      fabric_cycle;
  int          core_resets;
  int          fabric_resets;
  int          first_accesses;
  int          released;                  // resets released, each awaiting its first-cycle access
  int          last_progress;
  bit          finishing;                 // summary printed, since two checks can end the run in one cycle

  // Driver program, written by the test sequence on the falling edge
  int          prog_seq;
  int          prog_replay_end;
  int          prog_first;
  int          prog_last;
  int          prog_mode;
  bit          prog_first_now;

  // Driver state
  int          drv_seq;
  int          drv_done_seq;
  bit          drv_active;
  bit          drv_replay;
  int          drv_pos;
  int          drv_idle;
  int          drv_wait_link;             // link whose first beat the next request waits for
  bit          drv_wait_segment;          // that first beat must be of a segment superblock
  logic [3:0]  link_started;
  logic [3:0]  segment_started;
  int          requests_since_reset;
  int          requests_accepted;
  int          commands_accepted;
  longint      accept_cycle;

  logic [3:0]  push;
  logic [39:0] push_entry;
  int          push_number;
  logic        push_lenient;

  // MONITORS
  int          link_pending [0:3];
  int          link_beat [0:3];
  int          link_superblocks [0:3];
  int          link_beats [0:3];
  int          link_flagged [0:3];
  int          link_lenient [0:3];
  int          link_errors [0:3];
  logic [3:0]  link_fire;
  logic [3:0]  link_first;
  int          link_number [0:3];

  int          memory_outstanding;
  int          memory_bursts;
  int          memory_fills;
  int          memory_beats;
  int          memory_error_beats;
  int          memory_errors;
  logic        ar_fire;
  logic        r_fire;
  logic        drain_window;
  logic        no_read_window;
  int          drain_checked;             // fabric cycles with rready held to the drain rule
  int          latency_min_now;
  int          latency_max_now;

  for (genvar k = 0; k < 4; k++) begin : g_link
    fbd_tb_link_monitor #(.LINK(k)) u_monitor (
      .clk          (clk_core),
      .rst_core_n   (rst_core_n),
      .rst_fabric_n (rst_fabric_n),
      .check_enable (checks_on),
      .pix_valid    (pix_valid[k]),
      .pix_ready    (pix_ready[k]),
      .pix_data     (pix_data[k]),
      .pix_tag      (pix_tag[k]),
      .pix_last     (pix_last[k]),
      .pix_error    (pix_error[k]),
      .push         (push[k]),
      .push_entry   (push_entry),
      .push_number  (push_number),
      .push_lenient (push_lenient),
      .pending      (link_pending[k]),
      .beat         (link_beat[k]),
      .superblocks  (link_superblocks[k]),
      .beats        (link_beats[k]),
      .flagged      (link_flagged[k]),
      .lenient_done (link_lenient[k]),
      .errors       (link_errors[k]),
      .fire         (link_fire[k]),
      .first_beat   (link_first[k]),
      .number       (link_number[k])
    );
  end

  fbd_tb_axi_memory u_memory (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .check_enable   (checks_on),
    .latency_min    (latency_min_now),
    .latency_max    (latency_max_now),
    .r_gap_percent  (r_gap_percent),
    .ar_gap_percent (ar_gap_percent),
    .drain_window   (drain_window),
    .no_read_window (no_read_window),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid),
    .outstanding    (memory_outstanding),
    .bursts         (memory_bursts),
    .fills          (memory_fills),
    .beats          (memory_beats),
    .error_beats    (memory_error_beats),
    .errors         (memory_errors),
    .ar_fire        (ar_fire),
    .r_fire         (r_fire)
  );

  function automatic int total_errors();
    int sum;
    sum = bench_errors + memory_errors;
    for (int k = 0; k < 4; k++) begin
      sum = sum + link_errors[k];
    end
    return sum;
  endfunction

  function automatic int total_pending();
    int sum;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      sum = sum + link_pending[k];
    end
    return sum;
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [3:0] opcode(input int entry);
    return commands[entry][63:60];
  endfunction

  task automatic report(input string text);
    bench_errors = bench_errors + 1;
    if (bench_errors == 1) begin
      first_error = text;
    end
    if (bench_errors <= REPORT_LIMIT) begin
      $display("ERROR %0t: %s", $realtime, text);
    end
  endtask

  // SETTINGS AND VECTORS
  initial begin
    string path;
    int    file;

    core_period = 0.9434;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) begin
        core_period = 0.9434;
      end
    end
    fabric_period = core_period * FABRIC_RATIO;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h6d2b79f5 ^ (seed * 32'h9e3779b9);
    if (random_state == 0) begin
      random_state = 1;
    end

    // Defaults by test, each one open to a plusarg
    latency_min = 8;
    latency_max = 128;
    r_gap_percent = 0;
    ar_gap_percent = 0;
    ready_percent = 100;
    request_limit = 0;
    reset_at = 0;
    stagger = 0;
    full_rate = 0;
    floor_pixels = 0;
    ceiling_gap = 0;
    figures_wanted = 1'b0;
    verbose = $test$plusargs("verbose");
    if ((case_name == "workload" || case_name == "exact27") && test_name == "stream") begin
      latency_min = 128;
      latency_max = 128;
      stagger = 32;
      figures_wanted = 1'b1;
    end
    if (test_name == "backpressure") begin
      latency_min = 1;
      ready_percent = 60;
      r_gap_percent = 25;
      ar_gap_percent = 20;
    end
    // Fill beats come one in two, so fills stay in flight under runs of hits
    if (test_name == "hits") begin
      latency_min = 128;
      r_gap_percent = 50;
    end
    // Stalled AR and R beats are in flight when the reset arrives
    if (test_name == "fabric_reset" || test_name == "core_reset") begin
      latency_min = 16;
      ready_percent = 85;
      r_gap_percent = 10;
      ar_gap_percent = 20;
    end
    if (test_name == "reset_sweep") begin
      latency_min = 24;
      latency_max = 24;
    end
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    if ($value$plusargs("latency=%d", latency_min)) begin
      latency_max = latency_min;
    end
    void'($value$plusargs("r_gap=%d", r_gap_percent));
    void'($value$plusargs("ar_gap=%d", ar_gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("requests=%d", request_limit));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("stagger=%d", stagger));
    void'($value$plusargs("full_rate=%d", full_rate));
    void'($value$plusargs("floor_pixels=%d", floor_pixels));
    void'($value$plusargs("ceiling_gap=%d", ceiling_gap));
    segment_latency = 0;
    segment_r_gap = -1;
    segment_ar_gap = -1;
    segment_ready = -1;
    segment_stagger = 32;
    segment_floor_pixels = 0;
    segment_ceiling_gap = 0;
    void'($value$plusargs("segment_latency=%d", segment_latency));
    void'($value$plusargs("segment_r_gap=%d", segment_r_gap));
    void'($value$plusargs("segment_ar_gap=%d", segment_ar_gap));
    void'($value$plusargs("segment_ready=%d", segment_ready));
    void'($value$plusargs("segment_stagger=%d", segment_stagger));
    void'($value$plusargs("segment_floor_pixels=%d", segment_floor_pixels));
    void'($value$plusargs("segment_ceiling_gap=%d", segment_ceiling_gap));
    segment_rate = $test$plusargs("segment_rate");
    segment_figures = (segment_floor_pixels > 0 || segment_ceiling_gap > 0);
    if (latency_min < 1) begin
      latency_min = 1;
    end
    if (latency_max < latency_min) begin
      latency_max = latency_min;
    end
    latency_min_now = latency_min;
    latency_max_now = latency_max;

    for (int i = 0; i < COMMANDS; i++) begin
      commands[i] = {16'hffff, 64'd0};
      expects[i] = 40'hff_ffff_ffff;
      ordinal[i] = -1;
    end
    path = {"tests/cases/", case_name, "/cmd.hex"};
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, commands);
    end else begin
      $display("ERROR: cannot open %s", path);
      vector_file_missing = 1'b1;
    end
    path = {"tests/cases/", case_name, "/expect.hex"};
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, expects);
    end else begin
      $display("ERROR: cannot open %s", path);
      vector_file_missing = 1'b1;
    end

    command_count = 0;
    request_total = 0;
    while (command_count < COMMANDS && commands[command_count][79:64] != 16'hffff) begin
      if (opcode(command_count) == 4'h1) begin
        ordinal[command_count] = request_total;
        request_total = request_total + 1;
      end
      command_count = command_count + 1;
    end
    expect_total = 0;
    while (expect_total < COMMANDS && expects[expect_total] != 40'hff_ffff_ffff) begin
      if (int'(expects[expect_total][15:0]) >= 512) begin
        report($sformatf("expect entry %0d points past the pixel table", expect_total));
      end
      expect_total = expect_total + 1;
    end
    if (expect_total != request_total) begin
      report($sformatf("case %s has %0d superblock requests but %0d expect entries", case_name, request_total, expect_total));
    end

    // Header fill order of the paced requests, which the hits test checks
    fill_check = (test_name == "hits");
    paced_requests = 0;
    fills_expected = 0;
    fills_seen = 0;
    fill_list_bad = 1'b0;
    if (fill_check) begin
      for (int i = 0; i <= FILL_LIST; i++) begin
        fill_list[i] = 32'hffff_ffff;
      end
      path = {"tests/cases/", case_name, "/fills.hex"};
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, fill_list);
      end else begin
        $display("ERROR: cannot open %s", path);
      end
      paced_requests = int'(fill_list[0]);
      while (fills_expected < FILL_LIST && fill_list[fills_expected + 1] != 32'hffff_ffff) begin
        fills_expected = fills_expected + 1;
      end
      if (fill_list[0] == 32'hffff_ffff || paced_requests < 1 || paced_requests > request_total
          || fills_expected == 0 || fills_expected == FILL_LIST || $isunknown(fill_list[fills_expected])) begin
        $display("ERROR: %s gives no usable fill list: %0d paced requests, %0d fills", path, paced_requests, fills_expected);
        fill_list_bad = 1'b1;
      end
    end

    config_end = command_count;
    for (int i = command_count - 1; i >= 0; i--) begin
      if (opcode(i) == 4'h1) begin
        config_end = i;
      end
    end
    sweep_end = config_end;
    while (sweep_end < command_count && opcode(sweep_end) != 4'h2) begin
      sweep_end = sweep_end + 1;
    end

    // Segment bounds, checked against the case
    segment_entry = -1;
    segment_first = -1;
    segment_end = -1;
    segment_bad = 1'b0;
    for (int i = 0; i < 4; i++) begin
      segment_list[i] = 32'hffff_ffff;
    end
    path = {"tests/cases/", case_name, "/segment.hex"};
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, segment_list);
      if (int'(segment_list[0]) < command_count && int'(segment_list[1]) < int'(segment_list[2])
          && int'(segment_list[2]) <= request_total && ordinal[entry_of_request(int'(segment_list[1]))] == int'(segment_list[1])
          && entry_of_request(int'(segment_list[1])) >= int'(segment_list[0])) begin
        segment_entry = int'(segment_list[0]);
        segment_first = int'(segment_list[1]);
        segment_end = int'(segment_list[2]);
      end else begin
        $display("ERROR: %s gives no usable segment: %h %h %h", path, segment_list[0], segment_list[1], segment_list[2]);
        segment_bad = 1'b1;
      end
    end
    if ((segment_rate || segment_figures || segment_latency > 0 || segment_r_gap >= 0 || segment_ar_gap >= 0 || segment_ready >= 0)
        && segment_entry < 0) begin
      segment_bad = 1'b1;
    end
    base_requests = (segment_entry >= 0) ? segment_first : request_total;
    base_end = (segment_entry >= 0) ? segment_entry : command_count;

    max_cycles = 400000 + 300 * request_total;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("case %s test %s seed %0d: %0d commands, %0d superblock requests, core %.4f ns, fabric %.4f ns, latency %0d to %0d",
             case_name, test_name, seed, command_count, request_total, core_period, fabric_period, latency_min, latency_max);
    if (segment_entry >= 0) begin
      $display("segment: requests %0d to %0d from command %0d, memory latency %0d, R gaps %0d%%, AR gaps %0d%%, links ready %0d%%",
               segment_first, segment_end - 1, segment_entry, segment_latency > 0 ? segment_latency : latency_max,
               segment_r_gap >= 0 ? segment_r_gap : r_gap_percent, segment_ar_gap >= 0 ? segment_ar_gap : ar_gap_percent,
               segment_ready >= 0 ? segment_ready : ready_percent);
    end
  end

  // Fabric edges start 0.3713 of a core period late, so neither clock's edges line up with the other's
  initial begin
    real edge_time;
    clk_core = 1'b0;
    #0.001;
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      if (!clk_core) begin
        core_rise = $realtime;
      end
      clk_core = ~clk_core;
    end
  end

  initial begin
    real edge_time;
    clk_fabric = 1'b0;
    #0.001;
    edge_time = $realtime + 0.3713 * core_period;
    forever begin
      edge_time = edge_time + fabric_period / 2.0;
      #(edge_time - $realtime);
      if (!clk_fabric) begin
        fabric_rise = $realtime;
      end
      clk_fabric = ~clk_fabric;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    pix_ready = 4'hf;
    checks_on = 1'b0;
    random_inputs = 1'b0;
    bench_errors = 0;
    first_error = "";
    core_cycle = 0;
    fabric_cycle = 0;
    core_resets = 0;
    fabric_resets = 0;
    first_accesses = 0;
    released = 0;
    last_progress = 0;
    finishing = 1'b0;
    prog_seq = 0;
    prog_replay_end = 0;
    prog_first = 0;
    prog_last = 0;
    prog_mode = MODE_STREAM;
    prog_first_now = 1'b0;
    drv_seq = 0;
    drv_done_seq = 0;
    drv_active = 1'b0;
    drv_replay = 1'b0;
    drv_pos = 0;
    drv_idle = 0;
    drv_wait_link = -1;
    drv_wait_segment = 1'b0;
    link_started = '0;
    segment_started = '0;
    requests_since_reset = 0;
    requests_accepted = 0;
    commands_accepted = 0;
    accept_cycle = 0;
    push = '0;
    push_entry = '0;
    push_number = 0;
    push_lenient = 1'b0;
    drain_window = 1'b0;
    no_read_window = 1'b0;
    drain_checked = 0;
  end

  // COMMAND DRIVER
  // Moves to the next entry to present, starting at position, and loads its idle gap
  task automatic select_entry(input int position, input bit first);
    drv_pos = position;
    if (drv_replay) begin
      while (drv_pos < prog_replay_end && opcode(drv_pos) != 4'h2) begin
        drv_pos = drv_pos + 1;
      end
      if (drv_pos >= prog_replay_end) begin
        drv_replay = 1'b0;
        drv_pos = prog_first;
      end
    end
    if (!drv_replay && drv_pos >= prog_last) begin
      drv_active = 1'b0;
      drv_done_seq = drv_seq;
      drv_idle = 0;
      return;
    end
    drv_idle = 0;
    if (!drv_replay && !(first && prog_first_now)) begin
      if (prog_mode == MODE_STREAM) begin
        drv_idle = int'(commands[drv_pos][79:64]);
        if (stagger > 0 && ordinal[drv_pos] >= 1 && ordinal[drv_pos] <= 3) begin
          drv_wait_link = ordinal[drv_pos] - 1;
          drv_wait_segment = 1'b0;
        end
        // The segment starts its slices at staggered phases again, each after the link of the request before
        if (segment_entry >= 0 && segment_stagger > 0 && ordinal[drv_pos] > segment_first && ordinal[drv_pos] <= segment_first + 3) begin
          drv_wait_link = (requests_since_reset + 3) % 4;
          drv_wait_segment = 1'b1;
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    push <= '0;

    if (!rst_core_n) begin
      requests_since_reset = 0;
    end else if (cmd_valid && cmd_ready && drv_active && !random_inputs) begin
      commands_accepted = commands_accepted + 1;
      accept_cycle = core_cycle;
      if (opcode(drv_pos) == 4'h1) begin
        if (fill_check && ordinal[drv_pos] < paced_requests && memory_outstanding != 0) begin
          report($sformatf("paced request %0d accepted with %0d beats outstanding, so its fills are not predictable",
                           ordinal[drv_pos], memory_outstanding));
        end
        push[requests_since_reset % 4] <= 1'b1;
        push_entry <= expects[ordinal[drv_pos]];
        push_number <= ordinal[drv_pos];
        push_lenient <= !rst_fabric_n;
        requests_since_reset = requests_since_reset + 1;
        requests_accepted = requests_accepted + 1;
        if (ordinal[drv_pos] == segment_first && segment_latency > 0) begin
          latency_min_now = segment_latency;
          latency_max_now = segment_latency;
        end
        if (ordinal[drv_pos] == segment_first && segment_r_gap >= 0) begin
          r_gap_percent = segment_r_gap;
        end
        if (ordinal[drv_pos] == segment_first && segment_ar_gap >= 0) begin
          ar_gap_percent = segment_ar_gap;
        end
        if (ordinal[drv_pos] == segment_first && segment_ready >= 0) begin
          ready_percent = segment_ready;
        end
      end
      select_entry(drv_pos + 1, 1'b0);
    end

    if (prog_seq != drv_seq) begin
      drv_seq = prog_seq;
      drv_active = 1'b1;
      drv_replay = (prog_replay_end > 0);
      select_entry(drv_replay ? 0 : prog_first, 1'b1);
    end
    // Staggered start: slice k's first request follows slice k-1's first beat
    link_started <= link_started | link_first;
    for (int k = 0; k < 4; k++) begin
      if (link_first[k] && segment_entry >= 0 && link_number[k] >= segment_first) begin
        segment_started[k] <= 1'b1;
      end
    end
    if (drv_wait_link >= 0 && (drv_wait_segment ? segment_started[drv_wait_link] : link_started[drv_wait_link])) begin
      drv_wait_link = -1;
      drv_idle = drv_idle + (drv_wait_segment ? segment_stagger : stagger);
    end

    // Hold a beat through every reset so that one is waiting when cmd_ready returns
    if (!rst_core_n || !rst_fabric_n) begin
      drv_idle = 0;
      drv_wait_link = -1;
    end

    if (random_inputs) begin
      cmd_valid <= next_random() % 3 != 0;
      cmd_data <= {(next_random() % 2 == 0) ? 4'h1 : 4'(next_random()), 28'(next_random()), 32'(next_random())};
    end else if (drv_active && drv_idle == 0 && drv_wait_link < 0) begin
      cmd_valid <= 1'b1;
      cmd_data <= commands[drv_pos][63:0];
    end else begin
      if (drv_active && drv_idle > 0 && drv_wait_link < 0) begin
        drv_idle = drv_idle - 1;
      end
      cmd_valid <= 1'b0;
      cmd_data <= {32'(next_random()), 32'(next_random())};
    end
  end

  // LINK READY
  // With hold_last set, each link stops with its beat 127 shown, so a reset can arrive on last beats
  bit hold_last;

  initial begin
    hold_last = 1'b0;
  end

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (hold_last && (link_beat[k] == 127 || (link_beat[k] == 126 && link_fire[k]))) begin
        pix_ready[k] <= 1'b0;
      end else if (random_inputs) begin
        pix_ready[k] <= next_random() % 2 == 0;
      end else if (ready_percent >= 100) begin
        pix_ready[k] <= 1'b1;
      end else begin
        pix_ready[k] <= int'(next_random() % 100) < ready_percent;
      end
    end
  end

  // FULL RATE
  // Over the requests below full_rate, each link starts its superblocks at most 128 cycles apart.
  // The skewed case sends every dense superblock to slice 3, whose payload beats then come back to
  // back, so this also shows a return bus that gives one slice more than 2 beats in 4 cycles.
  // With segment_rate set, every superblock of the appended segment is held to the same rule.
  // A link there that holds work and starts nothing for STOP_LIMIT cycles has stopped, and the
  // run ends at once with its state, well ahead of the watchdog.
  localparam int STOP_LIMIT = 1024;
  longint rate_start [0:3];
  longint held_start [0:3];               // last start of a held request, also of one that waited for the stagger
  int     held_number [0:3];
  logic   rate_past [0:3];                // link has started a request at or above full_rate
  int     rate_checked;
  bit     rate_reported;
  int     segment_checked;
  int     segment_late;
  int     segment_longest;
  int     segment_first_late;             // request of the first late start, and its gap
  int     segment_first_late_gap;

  function automatic bit rate_held(input int number);
    return number < full_rate || (segment_rate && segment_entry >= 0 && number >= segment_first && number < segment_end);
  endfunction

  initial begin
    rate_checked = 0;
    rate_reported = 1'b0;
    segment_checked = 0;
    segment_late = 0;
    segment_longest = 0;
    segment_first_late = -1;
    segment_first_late_gap = 0;
    for (int k = 0; k < 4; k++) begin
      rate_start[k] = -1;
      held_start[k] = -1;
      held_number[k] = -1;
      rate_past[k] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_core_n) begin
        rate_start[k] = -1;
        held_start[k] = -1;
      end else if (link_first[k] && (full_rate > 0 || segment_rate)) begin
        if (rate_held(link_number[k]) && rate_start[k] >= 0) begin
          if (link_number[k] < full_rate) begin
            rate_checked = rate_checked + 1;
          end else begin
            // Counted here and reported once at the end, so that the error limit does not cut the count short
            segment_checked = segment_checked + 1;
            if (int'(core_cycle - rate_start[k]) > segment_longest) begin
              segment_longest = int'(core_cycle - rate_start[k]);
            end
            if (core_cycle - rate_start[k] > 128) begin
              segment_late = segment_late + 1;
              if (segment_late == 1) begin
                segment_first_late = link_number[k];
                segment_first_late_gap = int'(core_cycle - rate_start[k]);
              end
              if (segment_late <= REPORT_LIMIT) begin
                $display("segment: link %0d starts request %0d %0d cycles after its previous superblock, over 128",
                         k, link_number[k], core_cycle - rate_start[k]);
              end
            end
          end
          if (link_number[k] < full_rate && core_cycle - rate_start[k] > 128) begin
            report($sformatf("link %0d starts request %0d %0d cycles after its previous superblock, over 128",
                             k, link_number[k], core_cycle - rate_start[k]));
          end
        end
        held_number[k] = link_number[k];
        held_start[k] = rate_held(link_number[k]) ? core_cycle : -1;
        // A segment's first four superblocks wait for the stagger, so the gaps after them are the command stream's
        rate_start[k] = (rate_held(link_number[k]) && !(link_number[k] >= segment_first && link_number[k] < segment_first + 4
                                                         && segment_entry >= 0 && segment_stagger > 0)) ? core_cycle : -1;
        rate_past[k] = rate_past[k] || link_number[k] >= full_rate;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (!finishing && rst_core_n && rst_fabric_n && held_start[k] >= 0 && link_pending[k] > 0
          && core_cycle - held_start[k] > STOP_LIMIT) begin
        report($sformatf("link %0d stopped: no superblock started for %0d cycles after request %0d, %0d pending (head request %0d at beat %0d), %0d superblocks pending on all links, cmd_ready %b",
                         k, STOP_LIMIT, held_number[k], link_pending[k], link_number[k], link_beat[k], total_pending(),
                         cmd_ready));
        finish_run();
      end
    end
    if (core_cycle == 10 && full_rate > request_total) begin
      report($sformatf("full_rate %0d is beyond the case's %0d requests", full_rate, request_total));
    end
    if (!rate_reported && full_rate > 0 && rate_past[0] && rate_past[1] && rate_past[2] && rate_past[3]) begin
      rate_reported = 1'b1;
      if (rate_checked == 0) begin
        report($sformatf("no superblock of the first %0d requests was checked for full rate", full_rate));
      end
      $display("full rate: %0d superblock starts of the first %0d requests, each within 128 cycles of the one before",
               rate_checked, full_rate);
    end
  end

  // RESET RULES AND PORT CHECKS, CORE SIDE
  logic   core_low_before;
  int     fabric_low_cycles;              // core edges since rst_fabric_n fell
  bit     core_drain;                     // core reset seen and no command accepted since
  bit     await_access;

  initial begin
    core_low_before = 1'b0;
    fabric_low_cycles = 0;
    core_drain = 1'b0;
    await_access = 1'b0;
  end

  // READ ADDRESSES
  // The memory decodes address bits 20 to 5 only, so every read is also held to the full 40-bit
  // address that the specification gives: a header fill is the group of a request's header, the
  // group after it, or one of the two groups at the request's index plus the pitch; a payload burst
  // lies inside a request's W words. Requests are followed in command order with the layer
  // registers as the command stream sets them.
  localparam int RECENT = 256;
  logic [39:0] layer_header_base [8];
  logic [39:0] layer_payload_base [8];
  logic [11:0] layer_pitch [8];
  logic [31:0] recent_group [RECENT];      // header address bits 39 to 8
  logic [31:0] recent_row_group [RECENT];
  logic [34:0] recent_first [RECENT];      // first payload word
  logic [5:0]  recent_words [RECENT];
  int          recent_count;
  int          address_errors;

  initial begin
    recent_count = 0;
    address_errors = 0;
  end

  function automatic logic [5:0] header_words(input logic [255:0] header);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      total = total + int'(header[64 + 8 * i +: 8]);
    end
    return (total + 31) / 32 > 32 ? 6'd32 : 6'((total + 31) / 32);
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int k = 0; k < 8; k++) begin
        layer_header_base[k] <= '0;
        layer_payload_base[k] <= '0;
        layer_pitch[k] <= '0;
      end
    end else if (cmd_valid && cmd_ready) begin
      if (cmd_data[63:60] == 4'h2) begin
        case (cmd_data[55:52])
          4'h0: layer_header_base[cmd_data[59:57]] <= {cmd_data[39:8], 8'h00};
          4'h1: layer_payload_base[cmd_data[59:57]] <= {cmd_data[39:5], 5'h00};
          4'h2: layer_pitch[cmd_data[59:57]] <= cmd_data[11:0];
          default: ;
        endcase
      end else if (cmd_data[63:60] == 4'h1) begin
        logic [2:0]   layer;
        logic [23:0]  index;
        logic [39:0]  header_address;
        logic [39:0]  row_address;
        logic [255:0] header;
        layer = cmd_data[59:57];
        index = 24'(cmd_data[40:29] * layer_pitch[layer] + cmd_data[28:17]);
        header_address = layer_header_base[layer] + {11'd0, index, 5'd0};
        row_address = layer_header_base[layer] + {10'd0, 25'(index) + 25'(layer_pitch[layer]), 5'd0};
        header = u_memory.memory[header_address[20:5]];
        recent_group[recent_count % RECENT] <= header_address[39:8];
        recent_row_group[recent_count % RECENT] <= row_address[39:8];
        recent_first[recent_count % RECENT] <= layer_payload_base[layer][39:5] + {3'd0, header[31:0]};
        recent_words[recent_count % RECENT] <= header_words(header);
        recent_count <= recent_count + 1;
      end
    end
  end

  function automatic logic read_expected(input logic [39:0] address, input logic [7:0] length);
    logic        found;
    logic [34:0] offset;
    logic [31:0] group;
    logic [31:0] row_group;
    int          slot;
    found = 1'b0;
    for (int r = (recent_count > RECENT ? recent_count - RECENT : 0); r < recent_count; r++) begin
      slot = r % RECENT;
      group = recent_group[slot];
      row_group = recent_row_group[slot];
      offset = address[39:5] - recent_first[slot];
      if (length == 8'd7) begin
        if (address[39:8] == group || address[39:8] == group + 32'd1
            || address[39:8] == row_group || address[39:8] == row_group + 32'd1) begin
          found = 1'b1;
        end
      end else if (offset + 35'(length) < 35'(recent_words[slot])) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  always @(posedge clk_fabric) begin
    if (checks_on && rst_fabric_n && axi_arvalid && axi_arready && !read_expected(axi_araddr, axi_arlen)) begin
      address_errors = address_errors + 1;
      report($sformatf("read of %0d beats at %h asked for by no request", axi_arlen + 1, axi_araddr));
    end
  end

  // HEADER FILL ORDER
  // The paced requests each arrive after every earlier read has completed, so the reference model
  // gives their header fills exactly, in issue order. This sees prefetch and replacement faults
  // that change only the hit and miss sequence and never a pixel.
  always @(posedge clk_fabric) begin
    if (fill_check && checks_on && rst_fabric_n && axi_arvalid && axi_arready && axi_arlen == 8'd7) begin
      if (fills_seen < fills_expected && axi_araddr[39:8] != fill_list[fills_seen + 1]) begin
        report($sformatf("header fill %0d at %h, the model expects %h00", fills_seen, axi_araddr, fill_list[fills_seen + 1]));
      end
      fills_seen = fills_seen + 1;
    end
  end

  // Fabric-side handshakes never unknown once reset has acted, sampled mid-cycle
  always @(negedge clk_fabric) begin
    if (checks_on && (^{axi_arvalid, axi_rready} === 1'bx)) begin
      report($sformatf("AXI handshake unknown: arvalid %b rready %b", axi_arvalid, axi_rready));
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;

    if (checks_on) begin
      if ($isunknown(cmd_ready)) begin
        report("cmd_ready unknown");
      end
      if ($isunknown(pix_valid)) begin
        report($sformatf("pix_valid unknown: %b", pix_valid));
      end

      if (!rst_core_n && core_low_before) begin
        if (cmd_ready) begin
          report("cmd_ready high during a core reset");
        end
        if (pix_valid != 4'h0) begin
          report($sformatf("pix_valid %b during a core reset", pix_valid));
        end
      end
      if (!rst_fabric_n && fabric_low_cycles >= 6 && cmd_ready) begin
        report("cmd_ready high during a fabric reset");
      end
      if (core_drain && cmd_ready && memory_outstanding != 0) begin
        report($sformatf("cmd_ready high with %0d beats still outstanding after a core reset", memory_outstanding));
      end

      // First cycle after a reset
      if (await_access && rst_core_n && rst_fabric_n && cmd_ready) begin
        await_access = 1'b0;
        if (cmd_valid && !random_inputs) begin
          first_accesses = first_accesses + 1;
        end
      end
    end

    if (!rst_core_n) begin
      core_drain = 1'b1;
    end else if (cmd_valid && cmd_ready) begin
      core_drain = 1'b0;
    end
    if (!rst_core_n || !rst_fabric_n) begin
      await_access = 1'b1;
    end
    core_low_before <= !rst_core_n;
    fabric_low_cycles <= rst_fabric_n ? 0 : fabric_low_cycles + 1;
  end

  // RESET RULES AND PORT CHECKS, FABRIC SIDE
  logic   fabric_low_before;
  logic   core_low_seen;
  int     core_reset_edges;               // fabric edges since rst_core_n fell

  initial begin
    fabric_low_before = 1'b0;
    core_low_seen = 1'b0;
    core_reset_edges = 1000000;
  end

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
    if (checks_on && !rst_fabric_n && fabric_low_before) begin
      if (axi_arvalid) begin
        report($sformatf("arvalid during a fabric reset, addr %h", axi_araddr));
      end
      if (axi_rready) begin
        report("rready during a fabric reset");
      end
    end
    fabric_low_before <= !rst_fabric_n;

    // The core reset takes a few fabric edges to reach the fabric side, so the count restarts at once
    if (!rst_core_n && !core_low_seen) begin
      core_reset_edges = 0;
    end else if (core_reset_edges < 1000000) begin
      core_reset_edges = core_reset_edges + 1;
    end
    core_low_seen <= !rst_core_n;
    drain_window <= checks_on && core_drain && rst_fabric_n && core_reset_edges >= 12 && memory_outstanding > 0;
    no_read_window <= checks_on && core_drain && rst_fabric_n && core_reset_edges >= 12;
    if (drain_window) begin
      drain_checked <= drain_checked + 1;
    end
  end

  // WORKLOAD FIGURES
  bit     window_open;
  bit     window_done;
  longint window_start;
  longint window_start_ns;
  int     window_beats;
  int     longest_gap;
  int     longest_link;
  real    longest_ns;
  longint last_first [0:3];
  bit     started [0:3];
  int     link_starts [0:3];
  int     held_request;                   // request the driver last held back

  initial begin
    held_request = 0;
    window_open = 1'b0;
    window_done = 1'b0;
    window_start = 0;
    window_start_ns = 0;
    window_beats = 0;
    longest_gap = 0;
    longest_link = 0;
    longest_ns = 0.0;
    for (int k = 0; k < 4; k++) begin
      last_first[k] = -1;
      started[k] = 1'b0;
      link_starts[k] = 0;
    end
  end

  // The window opens once every link has started a superblock requested after the driver's last
  // hold (the stagger). An idle cycle before that is the command stream's, not the block's.
  always @(posedge clk_core) begin
    if (checks_on && !window_done) begin
      if (!window_open) begin
        bit all;
        all = 1'b1;
        if (drv_active && (drv_idle > 0 || drv_wait_link >= 0)) begin
          held_request = requests_accepted;
        end
        for (int k = 0; k < 4; k++) begin
          if (link_first[k]) begin
            if (4 * link_starts[k] + k >= held_request) begin
              started[k] = 1'b1;
            end
            link_starts[k] = link_starts[k] + 1;
          end
          all = all && started[k];
        end
        if (all) begin
          window_open = 1'b1;
          window_start = core_cycle;
          window_start_ns = longint'($realtime);
        end
      end
      if (window_open) begin
        if (core_cycle >= window_start + WINDOW) begin
          window_done = 1'b1;
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (link_fire[k]) begin
              window_beats = window_beats + 1;
            end
            if (link_first[k]) begin
              if (last_first[k] >= 0 && int'(core_cycle - last_first[k]) > longest_gap) begin
                longest_gap = int'(core_cycle - last_first[k]);
                longest_link = k;
                longest_ns = $realtime;
              end
              last_first[k] = core_cycle;
            end
          end
        end
      end
    end
  end

  // SEGMENT FIGURES
  // The workload's two figures over a window of the appended segment, opened as the workload's is,
  // once every link has started a segment superblock requested after the driver's last hold
  bit     segment_open;
  bit     segment_done;
  bit     segment_outside;                // a first beat in the window came from outside the segment
  longint segment_start;
  int     segment_beats;
  int     segment_gap;
  int     segment_gap_link;
  int     segment_gap_request;
  int     segment_held;
  longint segment_last_first [0:3];
  logic   segment_link_open [0:3];

  initial begin
    segment_open = 1'b0;
    segment_done = 1'b0;
    segment_outside = 1'b0;
    segment_start = 0;
    segment_beats = 0;
    segment_gap = 0;
    segment_gap_link = 0;
    segment_gap_request = -1;
    segment_held = 0;
    for (int k = 0; k < 4; k++) begin
      segment_last_first[k] = -1;
      segment_link_open[k] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (checks_on && segment_figures && segment_entry >= 0 && !segment_done) begin
      if (!segment_open) begin
        bit all;
        if (drv_active && (drv_idle > 0 || drv_wait_link >= 0) && requests_accepted >= segment_first) begin
          segment_held = requests_accepted;
          for (int k = 0; k < 4; k++) begin
            segment_link_open[k] = 1'b0;
          end
        end
        all = 1'b1;
        for (int k = 0; k < 4; k++) begin
          if (link_first[k] && link_number[k] >= segment_held && link_number[k] >= segment_first) begin
            segment_link_open[k] = 1'b1;
          end
          all = all && segment_link_open[k];
        end
        if (all) begin
          segment_open = 1'b1;
          segment_start = core_cycle;
        end
      end
      if (segment_open) begin
        if (core_cycle >= segment_start + WINDOW) begin
          segment_done = 1'b1;
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (link_fire[k]) begin
              segment_beats = segment_beats + 1;
            end
            if (link_first[k]) begin
              if (link_number[k] < segment_first || link_number[k] >= segment_end) begin
                segment_outside = 1'b1;
              end
              if (segment_last_first[k] >= 0 && int'(core_cycle - segment_last_first[k]) > segment_gap) begin
                segment_gap = int'(core_cycle - segment_last_first[k]);
                segment_gap_link = k;
                segment_gap_request = link_number[k];
              end
              segment_last_first[k] = core_cycle;
            end
          end
        end
      end
    end
  end

  // PORT CHANGES AT CLOCK EDGES
  // Every output comes from a register of its clock, and a reset of the other domain alone leaves
  // the logic behind a port running, so while a domain's own reset is high its outputs change only
  // at its rising edges. The clock generators note each rising edge before they raise the clock.
  logic [331:0] core_outputs;
  logic [65:0]  fabric_outputs;
  int           edge_errors;

  assign core_outputs = {pix_valid, pix_last, pix_error, pix_tag[0], pix_tag[1], pix_tag[2], pix_tag[3],
                         pix_data[0], pix_data[1], pix_data[2], pix_data[3]};
  assign fabric_outputs = {axi_arvalid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache,
                           axi_arprot, axi_rready};

  initial begin
    core_rise = 0.0;
    fabric_rise = 0.0;
    edge_errors = 0;
  end

  always @(cmd_ready) begin
    if (checks_on && rst_core_n && $realtime != core_rise) begin
      edge_errors = edge_errors + 1;
      report($sformatf("cmd_ready changed to %b %0.3f ns after the clk_core rising edge, with rst_core_n high and rst_fabric_n %b",
                       cmd_ready, $realtime - core_rise, rst_fabric_n));
    end
  end

  always @(core_outputs) begin
    if (checks_on && rst_core_n && $realtime != core_rise) begin
      edge_errors = edge_errors + 1;
      report($sformatf("pixel link outputs changed %0.3f ns after the clk_core rising edge, with rst_core_n high and rst_fabric_n %b (pix_valid %b)",
                       $realtime - core_rise, rst_fabric_n, pix_valid));
    end
  end

  always @(fabric_outputs) begin
    if (checks_on && rst_fabric_n && $realtime != fabric_rise) begin
      edge_errors = edge_errors + 1;
      report($sformatf("AXI outputs changed %0.3f ns after the clk_fabric rising edge, with rst_fabric_n high and rst_core_n %b (arvalid %b rready %b)",
                       $realtime - fabric_rise, rst_core_n, axi_arvalid, axi_rready));
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if ((cmd_valid && cmd_ready) || link_fire != 4'h0 || !rst_core_n || !rst_fabric_n || (!drv_active && total_pending() == 0)) begin
      last_progress <= 0;
    end else begin
      last_progress <= last_progress + 1;
    end
    if (last_progress == STALL_LIMIT) begin
      report($sformatf("no progress for %0d core cycles: command entry %0d valid %b ready %b, pending %0d %0d %0d %0d at beats %0d %0d %0d %0d, %0d AXI beats outstanding",
                       STALL_LIMIT, drv_pos, cmd_valid, cmd_ready, link_pending[0], link_pending[1], link_pending[2], link_pending[3],
                       link_beat[0], link_beat[1], link_beat[2], link_beat[3], memory_outstanding));
      finish_run();
    end
    if (core_cycle >= longint'(max_cycles)) begin
      report($sformatf("run limit of %0d core cycles reached", max_cycles));
      finish_run();
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // TEST SEQUENCE HELPERS
  task automatic start_program(input int replay_end, input int first, input int last, input int mode, input bit first_now);
    @(negedge clk_core);
    prog_replay_end = replay_end;
    prog_first = first;
    prog_last = last;
    prog_mode = mode;
    prog_first_now = first_now;
    prog_seq = prog_seq + 1;
    @(posedge clk_core);
  endtask

  task automatic wait_program();
    while (drv_done_seq != prog_seq) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk_core);
      if (!drv_active && total_pending() == 0 && push == 4'h0) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Asserts the chosen resets for length_ns from the current time
  task automatic pulse_reset(input bit core, input bit fabric, input real length_ns);
    if (core) begin
      rst_core_n = 1'b0;
      core_resets = core_resets + 1;
    end
    if (fabric) begin
      rst_fabric_n = 1'b0;
      fabric_resets = fabric_resets + 1;
    end
    #(length_ns);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    released = released + 1;
  endtask

  task automatic initial_reset();
    repeat (3) @(posedge clk_fabric);
    checks_on = 1'b1;
    repeat (20) @(posedge clk_fabric);
    #0.2;
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    released = released + 1;
  endtask

  function automatic int entry_of_request(input int number);
    for (int i = 0; i < command_count; i++) begin
      if (ordinal[i] == number) begin
        return i;
      end
    end
    return command_count;
  endfunction

  task automatic wait_mid_superblock();
    int waited;
    waited = 0;
    while (waited < 400 && !(link_beat[0] > 16 && link_beat[0] < 112) && !(link_beat[2] > 16 && link_beat[2] < 112)) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
  endtask

  task automatic wait_requests(input int number);
    while (requests_accepted < number && drv_active) begin
      @(posedge clk_core);
    end
  endtask

  // Moves to the first cycle, from this one on, in which a beat is presented with cmd_ready high at
  // offset_ns after the clk_core edge, so that a fabric reset there meets a live handshake
  task automatic reset_with_beat(input real offset_ns);
    int waited;
    waited = 0;
    #(offset_ns);
    while (!(cmd_valid && cmd_ready) && waited < 400) begin
      @(posedge clk_core);
      #(offset_ns);
      waited = waited + 1;
    end
    if (cmd_valid && cmd_ready) begin
      $display("fabric reset at %0t, %0.2f ns after a clk_core edge, with a beat presented and cmd_ready high", $realtime, offset_ns);
    end else begin
      report($sformatf("no beat presented with cmd_ready high in %0d cycles ahead of the fabric reset", waited));
    end
  endtask

  // Long enough for every clock gate to close
  task automatic idle_gap();
    repeat (600) @(posedge clk_core);
  endtask

  // TESTS
  task automatic run_stream();
    int last;
    last = (request_limit > 0) ? entry_of_request(request_limit) : command_count;
    initial_reset();
    start_program(0, 0, last, MODE_STREAM, 1'b1);
    wait_program();
    wait_idle();
  endtask

  task automatic run_fabric_reset();
    int split;
    split = entry_of_request(base_requests * 3 / 4);
    if (reset_at == 0) begin
      reset_at = base_requests / 4 + 2;
    end
    initial_reset();
    start_program(0, 0, split, MODE_STREAM, 1'b1);
    wait_requests(reset_at);
    wait_mid_superblock();
    reset_with_beat(0.17 + 0.05 * real'(next_random() % 13));
    pulse_reset(1'b0, 1'b1, fabric_period * real'(16 + next_random() % 17));
    wait_program();
    wait_idle();

    idle_gap();
    @(posedge clk_core);
    #0.31;
    pulse_reset(1'b0, 1'b1, fabric_period * 16.0);
    start_program(0, split, base_end, MODE_STREAM, 1'b1);
    wait_program();
    wait_idle();
  endtask

  task automatic run_core_reset();
    int split;
    int resume;
    split = entry_of_request(base_requests * 3 / 4);
    if (reset_at == 0) begin
      reset_at = base_requests / 4 + 2;
    end
    initial_reset();
    start_program(0, 0, split, MODE_STREAM, 1'b1);
    wait_requests(reset_at);
    wait_mid_superblock();
    #(0.23 + 0.05 * real'(next_random() % 13));
    pulse_reset(1'b1, 1'b0, fabric_period * real'(16 + next_random() % 17));
    @(negedge clk_core);
    resume = drv_active ? drv_pos : split;
    if (resume > split) begin
      resume = split;
    end
    start_program(resume, resume, split, MODE_STREAM, 1'b1);
    wait_program();
    wait_idle();

    idle_gap();
    @(posedge clk_core);
    #0.29;
    pulse_reset(1'b1, 1'b0, fabric_period * 16.0);
    start_program(split, split, base_end, MODE_STREAM, 1'b1);
    wait_program();
    wait_idle();

    reset_on_last_beats();
  endtask

  // Four requests, one to each link, each held at its beat 127 by pix_ready, then a core reset.
  // Both programs replay the configuration ahead of the case's first request, because the layer
  // registers hold the stream's last values before the reset and zeros after it.
  task automatic reset_on_last_beats();
    int  first;
    int  last;
    int  waited;
    bit  all_held;

    first = entry_of_request(0);
    last = entry_of_request(4);
    hold_last = 1'b1;
    start_program(first, first, last, MODE_BACK_TO_BACK, 1'b1);
    wait_program();
    waited = 0;
    all_held = 1'b0;
    while (!all_held && waited < 4000) begin
      @(posedge clk_core);
      waited = waited + 1;
      all_held = 1'b1;
      for (int k = 0; k < 4; k++) begin
        all_held = all_held && pix_valid[k] && pix_last[k] && !pix_ready[k];
      end
    end
    if (!all_held) begin
      report($sformatf("links not all held on their last beat after %0d cycles: beats %0d %0d %0d %0d",
                       waited, link_beat[0], link_beat[1], link_beat[2], link_beat[3]));
    end
    repeat (3) @(posedge clk_core);
    #0.37;
    pulse_reset(1'b1, 1'b0, fabric_period * 16.0);
    hold_last = 1'b0;
    start_program(first, first, first + 1, MODE_BACK_TO_BACK, 1'b1);
    wait_program();
    wait_idle();
  endtask

  // Steps a minimum-length reset over successive core cycles of a request-FIFO or return-buffer transfer
  task automatic run_reset_sweep();
    int  steps;
    int  request;
    int  delay;
    bit  configured;
    longint target;

    steps = 8;
    void'($value$plusargs("sweep_steps=%d", steps));
    if (sweep_end <= config_end) begin
      report("case has no superblock request to sweep");
      return;
    end

    // Random start: both resets at their minimum length straight from the simulator's initial state,
    // with random inputs that no port may take
    random_inputs = 1'b1;
    checks_on = 1'b1;
    core_resets = core_resets + 1;
    fabric_resets = fabric_resets + 1;
    #(fabric_period * 16.0 - 0.5);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    released = released + 1;
    @(negedge clk_core);
    random_inputs = 1'b0;

    // Calibrate the command to first AR delay
    request = config_end;
    start_program(config_end, request, request + 1, MODE_BACK_TO_BACK, 1'b1);
    wait_program();
    target = accept_cycle;
    while (!ar_fire) begin
      @(posedge clk_fabric);
    end
    delay = int'(core_cycle - target);
    wait_idle();
    $display("sweep: first read %0d core cycles after its command", delay);
    configured = 1'b1;

    for (int kind = 0; kind < 2; kind++) begin
      for (int domain = 0; domain < 3; domain++) begin
        for (int step = 0; step < steps; step++) begin
          bit core;
          bit fabric;
          core = (domain != 1);
          fabric = (domain != 0);
          request = request + 1;
          if (request >= sweep_end) begin
            request = config_end;
          end
          start_program(configured ? 0 : config_end, request, request + 1, MODE_BACK_TO_BACK, 1'b1);
          wait_program();
          target = accept_cycle;
          if (kind == 0) begin
            // Request FIFO: the steps end one cycle ahead of the first read
            while (core_cycle < target + longint'(delay - steps + step)) begin
              @(posedge clk_core);
            end
          end else begin
            // Return buffer: from the first returned beat on
            while (!r_fire) begin
              @(posedge clk_fabric);
            end
            @(posedge clk_core);
            repeat (step) @(posedge clk_core);
          end
          #(0.11 + 0.07 * real'(step % 5));
          if (verbose) begin
            $display("sweep %s reset of %s, step %0d, at %0.3f ns", kind == 0 ? "request-FIFO" : "return-buffer",
                     domain == 0 ? "core" : (domain == 1 ? "fabric" : "both"), step, $realtime);
          end
          pulse_reset(core, fabric, fabric_period * 16.0);
          configured = !core;
        end
      end
    end

    // Four clean requests to close
    for (int i = 0; i < 4; i++) begin
      request = request + 1;
      if (request >= sweep_end) begin
        request = config_end;
      end
      start_program(configured ? 0 : config_end, request, request + 1, MODE_BACK_TO_BACK, 1'b1);
      configured = 1'b1;
      wait_program();
    end
    wait_idle();
  endtask

  // SUMMARY
  task automatic finish_run();
    int errors;
    int superblocks;
    int flagged;
    int lenient;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    superblocks = 0;
    flagged = 0;
    lenient = 0;
    for (int k = 0; k < 4; k++) begin
      superblocks = superblocks + link_superblocks[k];
      flagged = flagged + link_flagged[k];
      lenient = lenient + link_lenient[k];
    end
    // Reported here, because the error count is cleared after the vectors are read
    if (vector_file_missing) begin
      report("a vector file of the case is missing");
    end
    if (fill_list_bad) begin
      report("no usable header fill list");
    end
    if (fill_check && fills_seen < fills_expected) begin
      report($sformatf("%0d header fills, fewer than the %0d that the paced requests need", fills_seen, fills_expected));
    end
    if (segment_bad) begin
      report("the case gives no usable segment for the segment checks");
    end
    if (segment_rate && segment_entry >= 0) begin
      $display("segment rate: %0d superblock starts checked, %0d of them over 128 cycles after the one before on their link, longest %0d",
               segment_checked, segment_late, segment_longest);
      if (segment_checked < segment_end - segment_first - 8) begin
        report($sformatf("only %0d of the segment's %0d superblock starts were checked for full rate",
                         segment_checked, segment_end - segment_first - 8));
      end
      if (segment_late > 0) begin
        report($sformatf("%0d superblocks of the segment start over 128 cycles after the one before on their link (longest %0d, first request %0d at %0d)",
                         segment_late, segment_longest, segment_first_late, segment_first_late_gap));
      end
    end
    if (segment_figures && segment_entry >= 0) begin
      if (!segment_done) begin
        report($sformatf("the segment ended before its window of %0d cycles, so its figures are not measured", WINDOW));
      end else begin
        $display("segment window: %0d beats from core cycle %0d, pixels_per_kcycle %0d, superblock_cycles %0d (link %0d, request %0d)",
                 segment_beats, segment_start, longint'(segment_beats) * 2 * 1000 / WINDOW, segment_gap, segment_gap_link,
                 segment_gap_request);
        if (segment_outside) begin
          report("a superblock from outside the segment started inside its window");
        end
        if (segment_floor_pixels > 0 && longint'(segment_beats) * 2 * 1000 / WINDOW < segment_floor_pixels) begin
          report($sformatf("segment pixels_per_kcycle %0d under the floor of %0d", longint'(segment_beats) * 2 * 1000 / WINDOW,
                           segment_floor_pixels));
        end
        if (segment_ceiling_gap > 0 && segment_gap > segment_ceiling_gap) begin
          report($sformatf("segment superblock_cycles %0d over the ceiling of %0d (link %0d, request %0d)", segment_gap,
                           segment_ceiling_gap, segment_gap_link, segment_gap_request));
        end
      end
    end
    if (edge_errors > 0) begin
      $display("summary: %0d port changes off their clock's rising edge", edge_errors);
    end
    if (core_resets + fabric_resets > 0 && first_accesses < released) begin
      report($sformatf("only %0d of %0d reset releases had an access in the first cycle of cmd_ready", first_accesses, released));
    end
    // Throughput regression floor: the specification's limits are judged on the figures, and this
    // floor, set a little under the measured figures, makes a run fail when a change loses rate.
    if (figures_wanted && floor_pixels > 0 && longint'(window_beats) * 2 * 1000 / WINDOW < floor_pixels) begin
      report($sformatf("pixels_per_kcycle %0d under the floor of %0d", longint'(window_beats) * 2 * 1000 / WINDOW, floor_pixels));
    end
    if (figures_wanted && ceiling_gap > 0 && window_open && longest_gap > ceiling_gap) begin
      report($sformatf("superblock_cycles %0d over the ceiling of %0d", longest_gap, ceiling_gap));
    end
    errors = total_errors();
    $display("summary: %0d commands accepted, %0d superblock requests, %0d superblocks out (%0d %0d %0d %0d by link), %0d flagged, %0d caught by a fabric reset",
             commands_accepted, requests_accepted, superblocks, link_superblocks[0], link_superblocks[1], link_superblocks[2], link_superblocks[3], flagged, lenient);
    $display("summary: AXI %0d bursts (%0d header fills), %0d beats, %0d SLVERR beats; resets core %0d fabric %0d, %0d first-cycle accesses; %0d core cycles",
             memory_bursts, memory_fills, memory_beats, memory_error_beats, core_resets, fabric_resets, first_accesses, core_cycle);
    if (fill_check) begin
      $display("summary: header fills of the %0d paced requests checked against the model's %0d", paced_requests, fills_expected);
    end
    if (core_resets > 0) begin
      $display("summary: rready held high through %0d fabric cycles of core-reset drains", drain_checked);
    end
    $display("summary: %0d errors (bench %0d, axi %0d, links %0d %0d %0d %0d)",
             errors, bench_errors, memory_errors, link_errors[0], link_errors[1], link_errors[2], link_errors[3]);
    if (figures_wanted) begin
      if (window_done) begin
        $display("workload window: %0d beats from core cycle %0d, longest gap %0d cycles on link %0d, ending at %0.1f ns",
                 window_beats, window_start, longest_gap, longest_link, longest_ns);
      end else begin
        $display("workload window: %0d beats from core cycle %0d, the stream ended inside the window", window_beats, window_start);
      end
      $display("FIGURE window_start_ns %0d", window_start_ns);
      $display("FIGURE window_end_ns %0d", window_start_ns + longint'(real'(WINDOW) * core_period));
      $display("FIGURE pixels_per_kcycle %0d", longint'(window_beats) * 2 * 1000 / WINDOW);
      $display("FIGURE superblock_cycles %0d", window_open ? longest_gap : WINDOW);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else if (bench_errors > 0) begin
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    end else begin
      $display("BENCH FAIL: %0d errors in the link and AXI checks above", errors);
    end
    $finish;
  endtask

  initial begin
    #0.5;
    if (test_name == "stream" || test_name == "backpressure" || test_name == "hits") begin
      run_stream();
    end else if (test_name == "fabric_reset") begin
      run_fabric_reset();
    end else if (test_name == "core_reset") begin
      run_core_reset();
    end else if (test_name == "reset_sweep") begin
      run_reset_sweep();
    end else begin
      report($sformatf("unknown test %s", test_name));
    end
    // Nothing may follow the last superblock
    repeat (300) @(posedge clk_core);
    finish_run();
  end

endmodule
