`timescale 1ns / 1ps

module weipa_demod_tb;

  localparam int SAMPLE_DEPTH = 524288;
  localparam int SETUP_DEPTH = 4096;
  localparam int COMMAND_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int STATUS_DEPTH = 1024;
  localparam int STREAMS = 32;
  localparam int PACKET_SLOTS = 1024;
  localparam int PRINT_LIMIT = 16;
  localparam int HOLD_CYCLES = 200;
  localparam int STATUS_REGISTERS = 13;

  // a packet judged against a commit target this few samples ahead of the count may be parsed before or
  // after the count reaches it, unless the stream is held; the cases keep their commands further away
  localparam int RACE_SAMPLES = 16;

  localparam int COMPARE_NONE = 0;
  localparam int COMPARE_EXACT = 1;
  localparam int COMPARE_SUBSET = 2;

  localparam int CLASS_TRACKER = 0;
  localparam int CLASS_READ = 1;
  localparam int CLASS_VOID_READ = 2;
  localparam int CLASS_COMMIT = 3;
  localparam int CLASS_VOID_COMMIT = 4;

  // words ahead of a waiting reply: the outbound fifo, the port register and one tracker packet
  localparam int ROUND_ROBIN_WORDS = 8 + 1 + 2;

  localparam logic [15:0] SAMPLE_COUNT = 16'h0080;
  localparam logic [15:0] MISSED_WINDOWS = 16'h0081;
  localparam logic [15:0] PACKET_ERRORS = 16'h0082;
  localparam logic [15:0] COMMIT_STATUS = 16'h0083;
  localparam logic [15:0] COMMIT_SAMPLE = 16'h0084;
  localparam logic [15:0] FFT4096_CYCLES = 16'h0085;
  localparam logic [15:0] SLOT_STATUS = 16'h0086;
  localparam logic [15:0] TRANSFORMS = 16'h008A;
  localparam logic [15:0] LOST_WORDS = 16'h008B;
  localparam logic [15:0] REJECTED_PACKETS = 16'h008C;

  localparam logic [31:0] TRAFFIC_THRESHOLD = 32'h0012_3456;

  typedef struct packed {
    logic [31:0] header;
    logic [15:0] words;
    logic [15:0] accepted;
    logic well_formed;
    logic void_packet;
    logic traffic;
    logic done;
  } packet_t;

  typedef struct packed {
    logic [31:0] header;
    logic [31:0] id;
    logic [31:0] samples_low;
    logic [31:0] errors_low;
    logic [31:0] errors_high;
    logic [31:0] errors_epoch;
    logic [31:0] rejected;
    logic check_rejected;
    logic check_config;
    logic check_commit;
    logic fresh;
  } read_expect_t;

  typedef logic [3:0][5:0][31:0] channel_values_t;

  typedef struct packed {
    logic [3:0] mask;
    channel_values_t values;
    logic [31:0] target;
    logic [31:0] samples_low;
    logic [31:0] id;
  } commit_expect_t;

  // ports
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic [11:0] bb_i = 12'h000;
  logic [11:0] bb_q = 12'h000;
  logic bb_valid = 1'b0;
  logic bb_ready;
  logic [31:0] fab_in_data = 32'h0;
  logic fab_in_valid = 1'b0;
  logic fab_in_last = 1'b0;
  logic fab_in_ready;
  logic [31:0] fab_out_data;
  logic fab_out_valid;
  logic fab_out_last;
  logic fab_out_ready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  weipa_demod dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .bb_i(bb_i),
    .bb_q(bb_q),
    .bb_valid(bb_valid),
    .bb_ready(bb_ready),
    .fab_in_data(fab_in_data),
    .fab_in_valid(fab_in_valid),
    .fab_in_last(fab_in_last),
    .fab_in_ready(fab_in_ready),
    .fab_out_data(fab_out_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_last(fab_out_last),
    .fab_out_ready(fab_out_ready),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  string case_name = "";
  string then_name = "";
  string then_case = "";
  string then_cases [$];
  real period_ns = 10.0;
  real fabric_offset_ns = 3.7;
  real drift_ns = 0.17;
  real event_step_ns = 4.9;
  int event_count = 96;
  int stall_cycles = 20000;
  int busy_samples = 3000;
  int idle_cycles = 20000;
  int quiet_cycles = 4000;
  int quiet_limit = 16;
  int out_stall_percent = 25;
  int seed = 1;
  int compare_mode = COMPARE_EXACT;
  bit sweep_core = 1'b0;
  bit sweep_fabric = 1'b0;
  bit backpressure_run = 1'b0;
  bit poll_enable = 1'b0;

  // clocks
  real core_half_ns = 5.0;
  real fabric_half_ns = 10.0;
  real fabric_stretch_ns = 0.0;
  real core_next_edge = 0.0;
  real core_last_edge = 0.0;
  real fabric_next_edge = 0.0;
  real fabric_last_edge = 0.0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // case data
  logic [32:0] lengths [0:7];
  logic [24:0] sample_memory [0:SAMPLE_DEPTH-1];
  logic [36:0] setup_memory [0:SETUP_DEPTH-1];
  logic [36:0] command_memory [0:COMMAND_DEPTH-1];
  logic [32:0] expected_memory [0:EXPECTED_DEPTH-1];
  logic [32:0] status_memory [0:STATUS_DEPTH-1];
  int sample_total = 0;
  int setup_total = 0;
  int expected_total = 0;
  int command_lines = 0;
  int sample_interval = 0;
  int status_lines = 0;

  // expected tracker streams
  int stream_list [STREAMS][$];
  logic expected_second [0:EXPECTED_DEPTH-1];
  logic expected_matched [0:EXPECTED_DEPTH-1];
  int expected_packet_start [0:EXPECTED_DEPTH-1];
  int stream_pointer [0:STREAMS-1];
  int stream_received [0:STREAMS-1];
  logic stream_failed [0:STREAMS-1];
  int tracker_words = 0;
  int compared_words = 0;
  int skipped_words = 0;
  int skipped_symbols = 0;

  // errors
  int error_count = 0;
  real watchdog_limit_ns = 0.0;

  // sample port
  bit stream_active = 1'b0;
  bit free_stream = 1'b0;
  bit stream_held = 1'b0;
  longint hold_index = -1;
  longint hold_start = -1;
  int stream_index = 0;
  longint last_accept_cycle = -1000;
  longint samples_accepted = 0;
  longint bb_last_high = -1;
  longint core_release_cycle = 0;
  bit bb_seen_since_reset = 1'b0;

  // inbound host side
  logic [31:0] tx_data [$];
  logic tx_last [$];
  int tx_id [$];
  packet_t packets [0:PACKET_SLOTS-1];
  int packet_next = 0;
  int build_id = -1;
  int last_built_id = 0;
  logic [31:0] accepted_words [$];
  logic [3:0] read_tag = 4'h0;
  bit gaps_enabled = 1'b1;
  logic [31:0] lfsr = 32'h1;

  // expectations
  read_expect_t read_expect [$];
  commit_expect_t commit_expect [$];
  logic [31:0] void_reads [$];
  logic [3:0] void_commits [$];
  int reads_completed = 0;
  logic [31:0] reply_values [0:255];

  // register model
  logic [31:0] shadow_registers [0:3][0:5];
  logic [31:0] active_registers [0:3][0:5];
  logic commit_late = 1'b0;
  logic [31:0] commit_sample = 32'h0;
  bit core_fresh = 1'b1;
  int errors_certain = 0;
  int errors_uncertain = 0;
  int errors_epoch = 0;
  int errors_added = 0;
  int rejected_count = 0;
  bit rejected_known = 1'b1;
  bit config_known = 1'b1;
  logic [31:0] counter_seen [0:15];

  // outbound receiver
  int rx_position = 0;
  int rx_length = 0;
  int rx_class = CLASS_TRACKER;
  int rx_stream = 0;
  logic [31:0] rx_header = 32'h0;
  bit rx_resync = 1'b0;
  bit rx_head_due = 1'b0;
  read_expect_t rx_read;
  commit_expect_t rx_commit;
  logic [31:0] rx_values [0:255];
  int resync_words = 0;
  int reset_heads = 0;
  int reset_words = 0;
  int interrupted_packets = 0;
  bit out_hold = 1'b0;
  logic [32:0] out_held = 33'h0;
  int out_hold_generation = 0;
  int stall_state = 0;
  int stall_remaining = 0;

  // resets
  int reset_generation = 0;
  int core_reset_fabric_edges = 0;
  bit power_up = 1'b1;
  bit traffic_enable = 1'b0;
  int traffic_step = 0;
  int poll_step = 0;
  int polls = 0;
  int stall_read_id = -1;
  bit stall_watch = 1'b0;
  int stall_words = 0;
  bit reference_armed = 1'b0;
  bit reference_seen = 1'b0;
  real reference_ns = 0.0;
  int command_position = 0;
  int run_compare_mode = COMPARE_EXACT;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == PRINT_LIMIT + 1) $display("ERROR further errors are counted, not printed");
  endtask

  task automatic abort(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // register map
  function automatic bit is_channel_register(input logic [16:0] address);
    return address[16:4] >= 13'd1 && address[16:4] <= 13'd4 && address[3:0] <= 4'd5;
  endfunction

  function automatic bit is_status_register(input logic [16:0] address);
    return address >= 17'h80 && address <= 17'h8c;
  endfunction

  function automatic logic [31:0] field_mask(input int offset);
    case (offset)
      0: return 32'h0000_0001;
      1: return 32'h00ff_ffff;
      2: return 32'h0000_00ff;
      3: return 32'hffff_ffff;
      4: return 32'h0000_03ff;
      default: return 32'h00ff_ffff;
    endcase
  endfunction

  function automatic bit well_formed(input logic [31:0] header, input int words);
    int count;
    logic [16:0] address;
    count = int'(header[23:16]);
    address = {1'b0, header[15:0]};
    case (header[31:28])
      4'd1: begin
        if (count == 0 || words != count + 1) return 1'b0;
        for (int k = 0; k < count; k++) begin
          if (!is_channel_register(address + 17'(k))) return 1'b0;
        end
        return 1'b1;
      end
      4'd2: return count == 1 && words == 2;
      4'd3: begin
        if (count == 0 || words != 1) return 1'b0;
        for (int k = 0; k < count; k++) begin
          if (!is_channel_register(address + 17'(k)) && !is_status_register(address + 17'(k))) return 1'b0;
        end
        return 1'b1;
      end
      4'd4: return count == 0 && words == 1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] comparable(input logic [31:0] word, input logic second);
    return second ? word : (word & 32'hff8f_ffff);
  endfunction

  // clock generation
  task automatic drive_core_clock();
    forever begin
      core_next_edge = $realtime + core_half_ns;
      #(core_half_ns);
      if (!core_clk) core_cycle++;
      core_last_edge = $realtime;
      core_clk = ~core_clk;
    end
  endtask

  task automatic drive_fabric_clock();
    fabric_next_edge = fabric_offset_ns;
    #(fabric_offset_ns);
    forever begin
      fabric_cycle++;
      fabric_last_edge = $realtime;
      fabric_clk = 1'b1;
      fabric_next_edge = $realtime + fabric_half_ns;
      #(fabric_half_ns);
      fabric_last_edge = $realtime;
      fabric_clk = 1'b0;
      fabric_next_edge = $realtime + fabric_half_ns + fabric_stretch_ns;
      #(fabric_half_ns + fabric_stretch_ns);
    end
  endtask

  // keep asynchronous reset edges apart from clock edges
  task automatic step_off_edges();
    while (core_next_edge - $realtime < 0.05 || fabric_next_edge - $realtime < 0.05 ||
           $realtime - core_last_edge < 0.05 || $realtime - fabric_last_edge < 0.05) begin
      #0.13;
    end
  endtask

  // the limit grows when a second case follows the first
  task automatic watchdog();
    while ($realtime < watchdog_limit_ns) #(watchdog_limit_ns - $realtime);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_limit_ns));
    report_state();
    $display("BENCH FAIL");
    $finish;
  endtask

  // case files
  task automatic load_case();
    string base;
    base = {"tests/cases/", case_name, "/"};
    foreach (lengths[i]) lengths[i] = {1'b1, 32'h0};
    foreach (sample_memory[i]) sample_memory[i] = {1'b1, 24'h0};
    foreach (setup_memory[i]) setup_memory[i] = {1'b1, 36'h0};
    foreach (command_memory[i]) command_memory[i] = {1'b1, 36'h0};
    foreach (expected_memory[i]) expected_memory[i] = {1'b1, 32'h0};
    foreach (status_memory[i]) status_memory[i] = {1'b1, 32'h0};
    foreach (expected_second[i]) expected_second[i] = 1'b0;
    foreach (expected_matched[i]) expected_matched[i] = 1'b0;
    foreach (expected_packet_start[i]) expected_packet_start[i] = 0;
    foreach (stream_list[s]) stream_list[s].delete();
    command_lines = 0;

    if (!file_exists({base, "lengths.hex"})) abort({"missing ", base, "lengths.hex"});
    $readmemh({base, "lengths.hex"}, lengths);
    for (int i = 0; i < 5; i++) begin
      if (lengths[i][32]) abort($sformatf("%slengths.hex has fewer than five lines", base));
    end
    sample_total = int'(lengths[0][31:0]);
    setup_total = int'(lengths[1][31:0]);
    expected_total = int'(lengths[2][31:0]);
    sample_interval = int'(lengths[4][31:0]);
    if (sample_total > SAMPLE_DEPTH || setup_total > SETUP_DEPTH || expected_total > EXPECTED_DEPTH)
      abort($sformatf("%s is larger than the bench holds", base));
    if (sample_interval != 0 && (sample_interval < 4 || sample_interval > 1000))
      abort($sformatf("sample interval %0d in %slengths.hex", sample_interval, base));

    if (sample_total > 0) begin
      if (!file_exists({base, "samples.hex"})) abort({"missing ", base, "samples.hex"});
      $readmemh({base, "samples.hex"}, sample_memory);
      if (sample_memory[sample_total - 1][24] || (sample_total < SAMPLE_DEPTH && !sample_memory[sample_total][24]))
        abort($sformatf("samples.hex does not hold %0d samples", sample_total));
    end

    if (setup_total > 0) begin
      if (!file_exists({base, "setup.hex"})) abort({"missing ", base, "setup.hex"});
      $readmemh({base, "setup.hex"}, setup_memory);
      if (setup_memory[setup_total - 1][36] || !setup_memory[setup_total][36])
        abort($sformatf("setup.hex does not hold %0d words", setup_total));
      if (!setup_memory[setup_total - 1][32]) abort("setup.hex ends inside a packet");
    end

    if (lengths[3][31:0] != 0) begin
      int markers;
      if (!file_exists({base, "commands.hex"})) abort({"missing ", base, "commands.hex"});
      $readmemh({base, "commands.hex"}, command_memory);
      markers = 0;
      command_lines = 0;
      while (command_lines < COMMAND_DEPTH && !command_memory[command_lines][36]) begin
        if (command_memory[command_lines][35:32] == 4'hf) markers++;
        command_lines++;
      end
      if (markers != int'(lengths[3][31:0]) && command_lines != int'(lengths[3][31:0]))
        abort($sformatf("commands.hex has %0d markers in %0d lines, lengths.hex says %0d", markers,
                        command_lines, lengths[3][31:0]));
      if (command_lines > 0 && command_memory[0][35:32] != 4'hf) abort("commands.hex does not begin with a marker");
      if (command_lines > 0 && !command_memory[command_lines - 1][32]) abort("commands.hex ends inside a packet");
    end

    if (!file_exists({base, "status.hex"})) abort({"missing ", base, "status.hex"});
    $readmemh({base, "status.hex"}, status_memory);
    status_lines = 0;
    while (status_lines < STATUS_DEPTH && !status_memory[status_lines][32]) status_lines++;
    if (status_lines % 2 != 0) abort("status.hex has an odd number of lines");

    if (expected_total > 0) begin
      int last_start [0:STREAMS-1];
      foreach (last_start[s]) last_start[s] = -1;
      if (!file_exists({base, "expected.hex"})) abort({"missing ", base, "expected.hex"});
      $readmemh({base, "expected.hex"}, expected_memory);
      if (expected_memory[expected_total - 1][32] || !expected_memory[expected_total][32])
        abort($sformatf("expected.hex does not hold %0d words", expected_total));
      for (int i = 0; i < expected_total; i++) begin
        logic [31:0] word;
        int stream;
        word = expected_memory[i][31:0];
        stream = int'(word[27:23]);
        if (word[31:28] < 4'd5 || word[31:28] > 4'd7)
          abort($sformatf("expected.hex line %0d (%08h) is not a tracker word", i + 1, word));
        stream_list[stream].push_back(i);
        if (word[31:28] == 4'd5) begin
          last_start[stream] = i;
          expected_packet_start[i] = i;
          if (i + 1 >= expected_total) abort("expected.hex ends inside a PACKET_START");
          i++;
          stream_list[stream].push_back(i);
          expected_second[i] = 1'b1;
          expected_packet_start[i] = i - 1;
        end else begin
          expected_packet_start[i] = last_start[stream];
        end
      end
    end
    $display("case %s: %0d samples every %0d cycles, %0d setup words, %0d command lines, %0d model words, %0d status registers",
             case_name, sample_total, sample_interval, setup_total, command_lines, expected_total, status_lines / 2);
  endtask

  // inbound packets
  task automatic push_word(input logic [31:0] data, input logic last, input bit traffic);
    int slot;
    if (build_id < 0) begin
      build_id = packet_next;
      packet_next++;
      slot = build_id % PACKET_SLOTS;
      packets[slot] = '0;
      packets[slot].header = data;
      packets[slot].traffic = traffic;
    end
    slot = build_id % PACKET_SLOTS;
    packets[slot].words = packets[slot].words + 16'd1;
    tx_data.push_back(data);
    tx_last.push_back(last);
    tx_id.push_back(build_id);
    if (last) begin
      packets[slot].well_formed = well_formed(packets[slot].header, int'(packets[slot].words));
      last_built_id = build_id;
      build_id = -1;
    end
  endtask

  task automatic push_read(input logic [15:0] address, input int count, input bit traffic);
    push_word({4'h3, read_tag, 8'(count), address}, 1'b1, traffic);
    read_tag = read_tag + 4'h1;
  endtask

  task automatic push_commit(input logic [3:0] mask, input logic [31:0] target);
    push_word({4'h2, mask, 8'd1, 16'h0}, 1'b0, 1'b0);
    push_word(target, 1'b1, 1'b0);
  endtask

  task automatic push_setup();
    for (int i = 0; i < setup_total; i++) push_word(setup_memory[i][31:0], setup_memory[i][32], 1'b0);
  endtask

  function automatic bit commit_due();
    foreach (commit_expect[i]) begin
      if (longint'(commit_expect[i].target) <= samples_accepted) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_idle(input string what);
    longint start;
    start = fabric_cycle;
    while (tx_data.size() > 0 || build_id >= 0 || read_expect.size() > 0 || commit_due() || rx_position != 0) begin
      @(negedge fabric_clk);
      if (fabric_cycle - start > 200000) begin
        fail($sformatf("no progress on the fabric link while %s (%0d words queued, %0d reads and %0d commits open)",
                       what, tx_data.size(), read_expect.size(), commit_expect.size()));
        report_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_done(input int id, input string what);
    longint start;
    start = fabric_cycle;
    while (!packets[id % PACKET_SLOTS].done) begin
      @(negedge fabric_clk);
      if (fabric_cycle - start > 200000) begin
        fail($sformatf("no reply while %s", what));
        report_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic read_registers(input logic [15:0] address, input int count, input string what);
    int id;
    push_read(address, count, 1'b0);
    id = last_built_id;
    wait_done(id, what);
    if (packets[id % PACKET_SLOTS].void_packet) fail($sformatf("read of %04h while %s was lost", address, what));
  endtask

  task automatic inbound_accepted(input logic [31:0] data, input logic last);
    int id;
    int slot;
    if (tx_data.size() == 0 || tx_data[0] != data || tx_last[0] != last) begin
      fail($sformatf("fab_in moved %08h last %0b, not the word the bench presented", data, last));
      return;
    end
    id = tx_id.pop_front();
    void'(tx_data.pop_front());
    void'(tx_last.pop_front());
    slot = id % PACKET_SLOTS;
    if (!core_rst_n || !fabric_rst_n) packets[slot].void_packet = 1'b1;
    if (packets[slot].accepted == 16'd0 && packets[slot].traffic && packets[slot].header[31:28] == 4'h3 && reference_armed) begin
      reference_armed = 1'b0;
      reference_seen = 1'b1;
      reference_ns = $realtime;
    end
    packets[slot].accepted = packets[slot].accepted + 16'd1;
    accepted_words.push_back(data);
    if (last) begin
      packet_complete(id);
      accepted_words.delete();
    end
  endtask

  // commit rules
  function automatic channel_values_t shadow_snapshot();
    channel_values_t values;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 6; r++) values[c][r] = shadow_registers[c][r];
    end
    return values;
  endfunction

  // a taken commit is pending until the count reaches its target, since the parser holds every later
  // packet from then until the commit has applied
  function automatic int pending_commit();
    foreach (commit_expect[i]) begin
      if (longint'(commit_expect[i].target) > samples_accepted) return i;
    end
    return -1;
  endfunction

  function automatic bit count_settled();
    if (free_stream) return 1'b0;
    if (!stream_active || stream_index >= sample_total) return 1'b1;
    return hold_start >= 0 && core_cycle - hold_start < HOLD_CYCLES - 64;
  endfunction

  function automatic bit near_target(input int pending);
    return longint'(commit_expect[pending].target) - samples_accepted <= RACE_SAMPLES && !count_settled();
  endfunction

  // a write to a pending commit's channel and every commit while one is pending are rejected
  function automatic bit rejected_by_pending(input logic [31:0] header, output bit uncertain);
    int pending;
    int channel;
    uncertain = 1'b0;
    if (header[31:28] != 4'h1 && header[31:28] != 4'h2) return 1'b0;
    pending = pending_commit();
    if (pending < 0) return 1'b0;
    if (header[31:28] == 4'h1) begin
      channel = int'(header[6:4]) - 1;
      if (!commit_expect[pending].mask[channel]) return 1'b0;
    end
    uncertain = near_target(pending);
    return 1'b1;
  endfunction

  task automatic packet_complete(input int id);
    int slot;
    bit race;
    logic [31:0] header;
    slot = id % PACKET_SLOTS;
    header = packets[slot].header;
    if (!packets[slot].well_formed) begin
      if (packets[slot].void_packet) errors_uncertain++;
      else errors_certain++;
      packets[slot].done = 1'b1;
      return;
    end

    // a packet near the target or cut by a reset leaves the mirror unable to follow the shadow
    if (rejected_by_pending(header, race)) begin
      if (race) begin
        $display("%s packet %08h reached the port %0d samples before the pending commit's target, the register mirror stops",
                 header[31:28] == 4'h1 ? "WRITE" : "COMMIT", header,
                 longint'(commit_expect[pending_commit()].target) - samples_accepted);
        rejected_known = 1'b0;
        config_known = 1'b0;
        if (header[31:28] == 4'h2) void_commits.push_back(header[27:24]);
      end else if (packets[slot].void_packet) begin
        rejected_known = 1'b0;
      end else begin
        rejected_count++;
      end
      packets[slot].done = 1'b1;
      return;
    end

    case (header[31:28])
      4'h1: begin
        for (int k = 0; k < int'(header[23:16]); k++) begin
          logic [15:0] address;
          int channel;
          int offset;
          address = header[15:0] + 16'(k);
          channel = int'(address[6:4]) - 1;
          offset = int'(address[3:0]);
          shadow_registers[channel][offset] = accepted_words[k + 1] & field_mask(offset);
        end
        packets[slot].done = 1'b1;
      end
      4'h2: begin
        if (packets[slot].void_packet) begin
          void_commits.push_back(header[27:24]);
          packets[slot].done = 1'b1;
        end else begin
          commit_expect_t entry;
          entry.mask = header[27:24];
          entry.target = accepted_words[1];
          entry.values = shadow_snapshot();
          entry.samples_low = 32'(samples_accepted);
          entry.id = 32'(id);
          commit_expect.push_back(entry);
        end
      end
      4'h3: begin
        if (packets[slot].void_packet) begin
          void_reads.push_back(header);
          packets[slot].done = 1'b1;
        end else begin
          read_expect_t entry;
          entry.header = header;
          entry.id = 32'(id);
          entry.samples_low = 32'(samples_accepted);
          entry.errors_low = 32'(errors_certain);
          entry.errors_high = 32'(errors_certain + errors_uncertain);
          entry.errors_epoch = 32'(errors_epoch);
          entry.rejected = 32'(rejected_count);
          entry.check_rejected = rejected_known;
          entry.check_config = commit_expect.size() == 0 && void_commits.size() == 0 && config_known;
          entry.check_commit = commit_expect.size() == 0 && void_commits.size() == 0;
          entry.fresh = core_fresh;
          read_expect.push_back(entry);
        end
      end
      default: packets[slot].done = 1'b1;
    endcase
  endtask

  // outbound packets
  function automatic bit starts_known_reply(input logic [31:0] word);
    if (word[31:28] == 4'h3) begin
      if (read_expect.size() > 0 && read_expect[0].header == word) return 1'b1;
      foreach (void_reads[i]) if (void_reads[i] == word) return 1'b1;
    end
    if (word[31:28] == 4'h2 && word[22:0] == 23'h0) begin
      foreach (commit_expect[i]) if (commit_expect[i].mask == word[27:24]) return 1'b1;
      foreach (void_commits[i]) if (void_commits[i] == word[27:24]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the tail of a cut packet passes here only if it looks like a head by chance
  function automatic bit starts_packet(input logic [31:0] word);
    case (word[31:28])
      4'h5: return word[19:0] == 20'h0;
      4'h6: return 1'b1;
      4'h7: return word[17:0] == 18'h0 && word[19:18] != 2'd3;
      default: return starts_known_reply(word);
    endcase
  endfunction

  task automatic tracker_word(input int stream, input logic [31:0] word, input logic second);
    int position;
    int index;
    tracker_words++;
    if (compare_mode == COMPARE_NONE) return;
    stream_received[stream]++;
    position = stream_pointer[stream];
    if (compare_mode == COMPARE_EXACT) begin
      if (position >= stream_list[stream].size()) begin
        if (!stream_failed[stream])
          fail($sformatf("channel %0d sf_code %0d: word %0d is %08h, the model expects only %0d words", stream / 8,
                         stream % 8, position, word, stream_list[stream].size()));
        stream_failed[stream] = 1'b1;
      end else begin
        index = stream_list[stream][position];
        if (comparable(word, second) != comparable(expected_memory[index][31:0], expected_second[index]) ||
            second != expected_second[index]) begin
          if (!stream_failed[stream])
            fail($sformatf("channel %0d sf_code %0d: word %0d is %08h, expected %08h (expected.hex line %0d, slot ignored)",
                           stream / 8, stream % 8, position, word, expected_memory[index][31:0], index + 1));
          stream_failed[stream] = 1'b1;
        end else begin
          compared_words++;
        end
      end
      stream_pointer[stream] = position + 1;
    end else begin
      int found;
      found = -1;
      for (int k = position; k < stream_list[stream].size(); k++) begin
        index = stream_list[stream][k];
        if (comparable(word, second) == comparable(expected_memory[index][31:0], expected_second[index]) &&
            second == expected_second[index]) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("channel %0d sf_code %0d: word %08h is not among the model's words from position %0d on",
                       stream / 8, stream % 8, word, position));
      end else begin
        for (int k = position; k < found; k++) note_skipped(stream_list[stream][k]);
        expected_matched[stream_list[stream][found]] = 1'b1;
        compared_words++;
        stream_pointer[stream] = found + 1;
      end
    end
  endtask

  task automatic note_skipped(input int index);
    logic [31:0] word;
    word = expected_memory[index][31:0];
    skipped_words++;
    if (!expected_second[index] && word[31:28] == 4'h6 && expected_packet_start[index] >= 0 &&
        expected_matched[expected_packet_start[index]])
      skipped_symbols++;
  endtask

  task automatic open_outbound_packet(input logic [31:0] word);
    rx_header = word;
    rx_class = CLASS_TRACKER;
    case (word[31:28])
      4'h3: begin
        rx_length = 1 + int'(word[23:16]);
        if (word[23:16] == 8'd0) fail($sformatf("READ_REPLY header %08h has count 0", word));
        if (read_expect.size() > 0 && read_expect[0].header == word) begin
          rx_read = read_expect.pop_front();
          rx_class = CLASS_READ;
          void_reads.delete();
          if (stall_watch && int'(rx_read.id) == stall_read_id) begin
            stall_watch = 1'b0;
            $display("read sent during the stall answered after %0d tracker words", stall_words);
            if (stall_words > ROUND_ROBIN_WORDS)
              fail($sformatf("read reply waited behind %0d tracker words, round robin allows %0d", stall_words,
                             ROUND_ROBIN_WORDS));
          end
        end else begin
          int found;
          found = -1;
          foreach (void_reads[i]) if (found < 0 && void_reads[i] == word) found = i;
          if (found >= 0) void_reads.delete(found);
          else if (read_expect.size() > 0)
            fail($sformatf("READ_REPLY header %08h, expected the echo %08h", word, read_expect[0].header));
          else fail($sformatf("READ_REPLY header %08h without a READ", word));
          rx_class = CLASS_VOID_READ;
        end
      end
      4'h2: begin
        int found;
        rx_length = 2;
        if (word[22:0] != 23'h0) fail($sformatf("COMMIT_REPLY header %08h has bits set in [22:0]", word));
        found = -1;
        if (commit_expect.size() > 0 && commit_expect[0].mask == word[27:24]) begin
          rx_commit = commit_expect.pop_front();
          rx_class = CLASS_COMMIT;
        end else begin
          foreach (void_commits[i]) if (found < 0 && void_commits[i] == word[27:24]) found = i;
          rx_class = CLASS_VOID_COMMIT;
          if (found >= 0) begin
            void_commits.delete(found);
          end else begin
            if (commit_expect.size() > 0)
              fail($sformatf("COMMIT_REPLY %08h, expected the reply to the commit of mask %01h first", word,
                             commit_expect[0].mask));
            else fail($sformatf("COMMIT_REPLY %08h without a COMMIT of that mask", word));

            // the commits ahead of the one that replied are given up, so the run goes on to its other checks
            foreach (commit_expect[i]) if (found < 0 && commit_expect[i].mask == word[27:24]) found = i;
            if (found >= 0) begin
              for (int i = 0; i < found; i++) begin
                commit_expect_t skipped;
                skipped = commit_expect.pop_front();
                packets[skipped.id % PACKET_SLOTS].done = 1'b1;
              end
              rx_commit = commit_expect.pop_front();
              rx_class = CLASS_COMMIT;
            end
          end
        end
      end
      4'h5: begin
        rx_length = 2;
        rx_stream = int'(word[27:23]);
        if (word[19:0] != 20'h0) fail($sformatf("PACKET_START header %08h has bits set in [19:0]", word));
        tracker_word(rx_stream, word, 1'b0);
      end
      4'h6: begin
        rx_length = 1;
        tracker_word(int'(word[27:23]), word, 1'b0);
      end
      4'h7: begin
        rx_length = 1;
        if (word[17:0] != 18'h0) fail($sformatf("PACKET_END %08h has bits set in [17:0]", word));
        if (word[19:18] == 2'd3) fail($sformatf("PACKET_END %08h has the reserved reason 3", word));
        tracker_word(int'(word[27:23]), word, 1'b0);
      end
      default: begin
        fail($sformatf("outbound word %08h has unknown type %0d", word, word[31:28]));
        rx_length = 0;
      end
    endcase
  endtask

  task automatic outbound_body_word(input logic [31:0] word);
    case (rx_header[31:28])
      4'h3: begin
        rx_values[rx_position - 1] = word;
        if (rx_class == CLASS_READ) check_read_value(rx_read, rx_position - 1, word);
      end
      4'h2: begin
        if (rx_class == CLASS_COMMIT) check_commit_reply(rx_header, word);
        else apply_commit(rx_header[27:24], rx_header[23], word, shadow_snapshot());
      end
      4'h5: tracker_word(rx_stream, word, 1'b1);
      default: ;
    endcase
  endtask

  task automatic close_outbound_packet();
    if (rx_class == CLASS_READ) begin
      for (int i = 0; i < rx_length - 1; i++) reply_values[i] = rx_values[i];
      packets[rx_read.id % PACKET_SLOTS].done = 1'b1;
      reads_completed++;
    end
  endtask

  task automatic abandon_reply();
    if (rx_position != 0 && rx_class == CLASS_READ) packets[rx_read.id % PACKET_SLOTS].done = 1'b1;
    if (rx_position != 0 && rx_class == CLASS_COMMIT) packets[rx_commit.id % PACKET_SLOTS].done = 1'b1;
    rx_position = 0;
  endtask

  task automatic outbound_word(input logic [31:0] word, input logic last);
    if (rx_position == 0) begin
      if (rx_head_due) begin
        rx_head_due = 1'b0;
        if (!starts_packet(word)) begin
          fail($sformatf("first outbound word %08h after a reset starts no packet, the rest of a cut packet reached fab_out",
                         word));
          rx_resync = !last;
          return;
        end
        reset_heads++;
      end
      if (rx_resync) begin
        if (!starts_known_reply(word)) begin
          resync_words++;
          if (last) rx_resync = 1'b0;
          return;
        end
        rx_resync = 1'b0;
      end
      open_outbound_packet(word);
      if (rx_length == 0) begin
        rx_resync = !last;
        return;
      end
    end else begin
      outbound_body_word(word);
    end

    if (rx_position == rx_length - 1) begin
      if (!last) begin
        fail($sformatf("outbound packet %08h: fab_out_last low on its final word %08h", rx_header, word));
        rx_resync = 1'b1;
      end
      close_outbound_packet();
      rx_position = 0;
    end else if (last) begin
      fail($sformatf("outbound packet %08h: fab_out_last on word %0d of %0d", rx_header, rx_position + 1, rx_length));
      abandon_reply();
    end else begin
      rx_position++;
    end
  endtask

  // register checks
  task automatic check_read_value(input read_expect_t pending, input int index, input logic [31:0] value);
    logic [16:0] address;
    address = {1'b0, pending.header[15:0]} + 17'(index);
    if (is_channel_register(address)) begin
      int channel;
      int offset;
      channel = int'(address[6:4]) - 1;
      offset = int'(address[3:0]);
      if ((value & ~field_mask(offset)) != 32'h0)
        fail($sformatf("register %04h reads %08h, bits outside its field", address[15:0], value));
      else if (pending.check_config && value != active_registers[channel][offset])
        fail($sformatf("register %04h reads %08h, expected %08h", address[15:0], value, active_registers[channel][offset]));
      return;
    end
    case (address[15:0])
      SAMPLE_COUNT: begin
        if (longint'(value) < longint'(pending.samples_low) || longint'(value) > samples_accepted)
          fail($sformatf("SAMPLE_COUNT reads %0d, accepted samples were %0d to %0d", value, pending.samples_low, samples_accepted));
      end
      // as with REJECTED_PACKETS, a malformed packet that reached the port after the read may be counted
      // in its reply, since the parser goes on while the reply is formed
      PACKET_ERRORS: begin
        if (value < pending.errors_low || (value > pending.errors_high && value > 32'(errors_certain + errors_uncertain)))
          fail($sformatf("PACKET_ERRORS reads %0d, expected %0d to %0d", value, pending.errors_low,
                         pending.errors_high > 32'(errors_certain + errors_uncertain) ? pending.errors_high :
                         32'(errors_certain + errors_uncertain)));
        else if (int'(pending.errors_epoch) == errors_epoch && pending.errors_high != pending.errors_low &&
                 value <= pending.errors_high) begin
          errors_certain = errors_certain + int'(value - pending.errors_low);
          errors_uncertain = errors_uncertain - int'(pending.errors_high - pending.errors_low);
          errors_epoch++;
        end
      end
      COMMIT_STATUS: begin
        if (value[31:2] != 30'h0) fail($sformatf("COMMIT_STATUS reads %08h", value));
        else if (pending.check_commit && value != {30'h0, commit_late, 1'b0})
          fail($sformatf("COMMIT_STATUS reads %08h, expected %08h", value, {30'h0, commit_late, 1'b0}));
      end
      // the parser goes on to the next write or commit while a read reply is formed, so the count may
      // include packets that reached the port after the read
      REJECTED_PACKETS: begin
        if (pending.check_rejected && rejected_known && (value < pending.rejected || value > rejected_count))
          fail($sformatf("REJECTED_PACKETS reads %0d, expected %0d to %0d", value, pending.rejected, rejected_count));
        else if (value < counter_seen[12])
          fail($sformatf("REJECTED_PACKETS went back from %0d to %0d", counter_seen[12], value));
        counter_seen[12] = value;
      end
      COMMIT_SAMPLE: begin
        if (pending.check_commit && value != commit_sample)
          fail($sformatf("COMMIT_SAMPLE reads %0d, expected %0d", value, commit_sample));
      end
      FFT4096_CYCLES: begin
        if (pending.fresh && value != 32'h0) fail($sformatf("FFT4096_CYCLES reads %0d after reset", value));
      end
      SLOT_STATUS: begin
        if (value[31:8] != 24'h0 || (pending.fresh && value != 32'h0))
          fail($sformatf("SLOT_STATUS reads %08h", value));
      end
      default: begin
        int counter;
        counter = int'(address[3:0]);
        if (pending.fresh && value != 32'h0)
          fail($sformatf("status register %04h reads %0d after reset", address[15:0], value));
        else if (value < counter_seen[counter])
          fail($sformatf("counter %04h went back from %0d to %0d", address[15:0], counter_seen[counter], value));
        counter_seen[counter] = value;
      end
    endcase
  endtask

  task automatic apply_commit(input logic [3:0] mask, input logic late, input logic [31:0] sample,
                              input channel_values_t values);
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        for (int r = 0; r < 6; r++) active_registers[c][r] = values[c][r];
      end
    end
    commit_late = late;
    commit_sample = sample;
    core_fresh = 1'b0;
  endtask

  task automatic check_commit_reply(input logic [31:0] header, input logic [31:0] sample);
    logic late;
    late = header[23];
    if (!late && sample != rx_commit.target)
      fail($sformatf("COMMIT_REPLY sample %0d, the commit targets %0d", sample, rx_commit.target));
    if (late && (sample <= rx_commit.target || sample < rx_commit.samples_low || longint'(sample) > samples_accepted))
      fail($sformatf("late COMMIT_REPLY sample %0d for target %0d, sent after sample %0d", sample, rx_commit.target,
                     rx_commit.samples_low));
    if (late && longint'(rx_commit.target) >= longint'(rx_commit.samples_low) + 16)
      fail($sformatf("COMMIT for sample %0d sent after sample %0d was reported late", rx_commit.target,
                     rx_commit.samples_low));
    if (!late && rx_commit.target < rx_commit.samples_low)
      fail($sformatf("COMMIT for sample %0d sent after sample %0d was not reported late", rx_commit.target,
                     rx_commit.samples_low));
    apply_commit(header[27:24], late, sample, rx_commit.values);
    packets[rx_commit.id % PACKET_SLOTS].done = 1'b1;
  endtask

  task automatic clear_model();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 6; r++) begin
        shadow_registers[c][r] = 32'h0;
        active_registers[c][r] = 32'h0;
      end
    end
    foreach (counter_seen[i]) counter_seen[i] = 32'h0;
    commit_late = 1'b0;
    commit_sample = 32'h0;
    core_fresh = 1'b1;
    errors_certain = 0;
    errors_uncertain = 0;
    errors_epoch++;
    rejected_count = 0;
    rejected_known = 1'b1;
    config_known = 1'b1;
    samples_accepted = 0;
  endtask

  // resets
  task automatic reset_asserted(input bit core, input bit fabric);
    reset_generation++;
    interrupted_packets += read_expect.size() + commit_expect.size() + (rx_position != 0 ? 1 : 0);
    if (tx_id.size() > 0 && packets[tx_id[0] % PACKET_SLOTS].accepted != 16'd0) interrupted_packets++;
    if (fabric && tx_id.size() > 0 && packets[tx_id[0] % PACKET_SLOTS].accepted != 16'd0) begin
      int abandoned;
      abandoned = tx_id[0];
      packets[abandoned % PACKET_SLOTS].void_packet = 1'b1;
      packets[abandoned % PACKET_SLOTS].done = 1'b1;
      while (tx_id.size() > 0 && tx_id[0] == abandoned) begin
        void'(tx_id.pop_front());
        void'(tx_data.pop_front());
        void'(tx_last.pop_front());
      end
      accepted_words.delete();
    end
    if (tx_id.size() > 0 && packets[tx_id[0] % PACKET_SLOTS].accepted != 16'd0)
      packets[tx_id[0] % PACKET_SLOTS].void_packet = 1'b1;
    foreach (read_expect[i]) begin
      void_reads.push_back(read_expect[i].header);
      packets[read_expect[i].id % PACKET_SLOTS].void_packet = 1'b1;
      packets[read_expect[i].id % PACKET_SLOTS].done = 1'b1;
    end
    read_expect.delete();
    if (fabric && !core && pending_commit() >= 0) begin
      rejected_known = 1'b0;
      config_known = 1'b0;
    end
    foreach (commit_expect[i]) begin
      void_commits.push_back(commit_expect[i].mask);
      packets[commit_expect[i].id % PACKET_SLOTS].void_packet = 1'b1;
      packets[commit_expect[i].id % PACKET_SLOTS].done = 1'b1;
    end
    commit_expect.delete();
    abandon_reply();
    rx_resync = 1'b0;
    rx_head_due = 1'b1;
    if (core) begin
      void_reads.delete();
      void_commits.delete();
      clear_model();
    end else if (fabric) begin
      errors_uncertain++;
    end
  endtask

  // present the next word at once so the port sees an access throughout reset
  task automatic present_inbound();
    if (tx_data.size() > 0) begin
      fab_in_valid <= 1'b1;
      fab_in_data <= tx_data[0];
      fab_in_last <= tx_last[0];
    end else begin
      fab_in_valid <= 1'b0;
    end
  endtask

  task automatic assert_resets(input bit core, input bit fabric);
    step_off_edges();
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    reset_asserted(core, fabric);
  endtask

  // hold for the minimum length: 8 core and 4 fabric edges
  task automatic release_resets();
    longint core_start;
    longint fabric_start;
    core_start = core_cycle;
    fabric_start = fabric_cycle;
    while (core_cycle - core_start < 8 || fabric_cycle - fabric_start < 4) #0.25;
    #0.4;
    step_off_edges();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    reset_generation++;
  endtask

  task automatic traffic_loop();
    forever begin
      @(negedge fabric_clk);
      if (traffic_enable && tx_data.size() == 0 && build_id < 0) begin
        case (traffic_step % 4)
          0: begin
            push_word({4'h1, 4'h0, 8'd1, 16'h0043}, 1'b0, 1'b1);
            push_word(TRAFFIC_THRESHOLD, 1'b1, 1'b1);
          end
          1: push_read(16'h0010, 6, 1'b1);
          2: push_read(SAMPLE_COUNT, STATUS_REGISTERS, 1'b1);
          default: push_read(16'h0040, 6, 1'b1);
        endcase
        traffic_step++;
      end
    end
  endtask

  // register reads while the stream runs, so replies compete with tracker words for the link
  task automatic poll_loop();
    forever begin
      @(negedge fabric_clk);
      if (poll_enable && stream_active && hold_index < 0 && tx_data.size() == 0 && build_id < 0 &&
          read_expect.size() == 0) begin
        if (poll_step % 2 == 0) push_read(SAMPLE_COUNT, STATUS_REGISTERS, 1'b0);
        else push_read(16'(16 * (poll_step / 2 % 4 + 1)), 6, 1'b0);
        poll_step++;
        polls++;
      end
    end
  endtask

  // a read sent while the host holds the link gets its reply after at most one more tracker packet
  task automatic stall_read();
    wait (stall_state == 1);
    repeat (stall_cycles / 2) @(negedge fabric_clk);
    push_read(LOST_WORDS, 1, 1'b0);
    stall_read_id = last_built_id;
    wait (stall_state == 2);
    stall_words = 0;
    stall_watch = 1'b1;
  endtask

  // written values differ per event so a stale reply cannot pass
  task automatic post_reset_writes(input int event_number);
    logic [31:0] frequency;
    frequency = (32'(event_number) * 32'h0001_2345 + 32'h0000_0777) & 32'h00ff_ffff;
    push_word({4'h1, 4'h0, 8'd4, 16'h0041}, 1'b0, 1'b0);
    push_word(frequency, 1'b0, 1'b0);
    push_word(32'(event_number * 37) & 32'hff, 1'b0, 1'b0);
    push_word(TRAFFIC_THRESHOLD, 1'b0, 1'b0);
    push_word(32'(event_number * 11 + 3) & 32'h3ff, 1'b1, 1'b0);
    push_commit(4'h8, 32'h0);
    wait_idle("committing after reset");
    read_registers(16'h0040, 6, "reading channel 3 after reset");
    if (reply_values[1] != frequency) fail($sformatf("FREQUENCY of channel 3 reads %08h after writing %08h", reply_values[1], frequency));
  endtask

  // every channel searches sf5 to sf8 with threshold 0, so the last reset lands while the dechirp,
  // the engine and the tracker are busy and a register left out of reset shows in the checked run
  task automatic load_units();
    longint start;
    for (int c = 0; c < 4; c++) begin
      push_word({4'h1, 4'h0, 8'd5, 16'(16 * (c + 1))}, 1'b0, 1'b0);
      push_word(32'h1, 1'b0, 1'b0);
      push_word((32'h00a0_0000 + 32'(c) * 32'h0040_0000) & 32'h00ff_ffff, 1'b0, 1'b0);
      push_word(32'h0f, 1'b0, 1'b0);
      push_word(32'h0, 1'b0, 1'b0);
      push_word(32'h4, 1'b1, 1'b0);
    end
    push_commit(4'hf, 32'(samples_accepted + 64));
    wait_idle("opening every channel before the last reset");
    start = samples_accepted;
    while (samples_accepted - start < longint'(busy_samples)) @(negedge core_clk);
  endtask

  // scan_mode bypasses the reset synchronizers, so the port resets alone hold the block in reset. scan_mode
  // changes only while both resets are low, as the tester does between modes, and only the levels in reset
  // are checked.
  task automatic scan_mode_reset();
    assert_resets(1'b1, 1'b1);
    scan_mode = 1'b1;
    repeat (8) @(negedge fabric_clk);
    if (bb_ready || fab_in_ready || fab_out_valid) fail("a port left its reset level in scan mode");
    scan_mode = 1'b0;
    release_resets();
    $display("scan mode: ports held at their reset levels from the port resets");
  endtask

  task automatic reset_sweep();
    string kind;
    kind = sweep_core && sweep_fabric ? "both resets" : (sweep_core ? "core reset" : "fabric reset");
    compare_mode = COMPARE_NONE;
    free_stream = 1'b1;
    gaps_enabled = 1'b0;
    fabric_stretch_ns = drift_ns;
    traffic_enable = 1'b1;
    reset_heads = 0;
    for (int event_number = 0; event_number < event_count; event_number++) begin
      real target;
      int completed;
      longint start;
      reference_seen = 1'b0;
      reference_armed = 1'b1;
      wait (reference_seen);
      target = reference_ns + event_step_ns * event_number;
      if (target > $realtime) #(target - $realtime);
      assert_resets(sweep_core, sweep_fabric);

      // the first packet after reset is a read of the status registers
      for (int i = tx_id.size() - 1; i >= 0; i--) begin
        if (packets[tx_id[i] % PACKET_SLOTS].accepted == 16'd0) begin
          tx_id.delete(i);
          tx_data.delete(i);
          tx_last.delete(i);
        end
      end
      push_read(SAMPLE_COUNT, STATUS_REGISTERS, 1'b1);
      present_inbound();

      release_resets();
      completed = reads_completed;
      start = fabric_cycle;
      while (reads_completed == completed) begin
        @(negedge fabric_clk);
        if (fabric_cycle - start > 20000) begin
          fail($sformatf("no read answered after %s event %0d", kind, event_number));
          report_state();
          $display("BENCH FAIL");
          $finish;
        end
      end
      traffic_enable = 1'b0;
      wait_idle("settling after reset");
      post_reset_writes(event_number);
      if (sweep_core) begin
        push_setup();
        wait_idle("repeating the setup after reset");
      end
      traffic_enable = 1'b1;
    end
    traffic_enable = 1'b0;
    wait_idle("ending the reset sweep");
    $display("%s: %0d events, %0d packets cut, %0d outbound words taken in reset, %0d discarded while resynchronising", kind,
             event_count, interrupted_packets, reset_words, resync_words);
    $display("%s: %0d of %0d resets followed by the first word of a packet", kind, reset_heads, event_count);
  endtask

  // samples
  always @(negedge core_clk) begin
    if (!core_rst_n && bb_ready !== 1'b0) fail("bb_ready high in core reset");

    // a pause marker holds the stream for HOLD_CYCLES once the sample count reaches its index
    if (hold_index >= 0 && hold_start < 0 && samples_accepted >= hold_index) hold_start = core_cycle;
    stream_held = hold_start >= 0 && core_cycle - hold_start < HOLD_CYCLES;
    if (hold_start >= 0 && !stream_held) begin
      hold_index = -1;
      hold_start = -1;
    end

    if ((stream_active && stream_index < sample_total) || (free_stream && sample_total > 0)) begin
      if (!stream_held &&
          core_cycle + 1 - last_accept_cycle >= (sample_interval == 0 ? 64'd8 : 64'(sample_interval))) begin
        logic [24:0] sample;
        sample = sample_memory[stream_index % sample_total];
        bb_valid <= 1'b1;
        bb_i <= sample[23:12];
        bb_q <= sample[11:0];
      end else begin
        bb_valid <= 1'b0;
      end
    end else begin
      bb_valid <= (!core_rst_n && !power_up) || free_stream;
      bb_i <= 12'h5a5;
      bb_q <= 12'ha5a;
    end
  end

  always @(posedge core_clk) begin
    if (bb_valid && bb_ready) begin
      if (!core_rst_n) fail("sample accepted in core reset");
      if (!stream_active && !free_stream) fail("sample accepted outside the stream");
      samples_accepted++;
      stream_index++;
      last_accept_cycle = core_cycle;
    end
    if (!core_rst_n) begin
      bb_last_high = -1;
      bb_seen_since_reset = 1'b0;
      core_release_cycle = core_cycle;
    end else if (bb_ready === 1'b1) begin
      if (bb_last_high >= 0 && core_cycle - bb_last_high != 4)
        fail($sformatf("bb_ready high again %0d cycles after its last high cycle", core_cycle - bb_last_high));
      bb_last_high = core_cycle;
      bb_seen_since_reset = 1'b1;
    end else begin
      if (bb_last_high >= 0 && core_cycle - bb_last_high == 4) fail("bb_ready low in its cycle of four");
      if (!bb_seen_since_reset && core_cycle - core_release_cycle == 16) fail("bb_ready not high within 16 cycles of reset");
    end
  end

  // fabric link
  always @(negedge fabric_clk) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (!fabric_rst_n || core_reset_fabric_edges >= 3) begin
      if (fab_in_ready !== 1'b0) fail("fab_in_ready high in reset");
      if (fab_out_valid !== 1'b0) fail("fab_out_valid high in reset");
    end

    if (tx_data.size() > 0 && !power_up &&
        !(gaps_enabled && !stream_held && core_rst_n && fabric_rst_n && lfsr[2:0] == 3'd0)) begin
      fab_in_valid <= 1'b1;
      fab_in_data <= tx_data[0];
      fab_in_last <= tx_last[0];
    end else begin
      fab_in_valid <= 1'b0;
    end

    if (stall_state == 1) begin
      fab_out_ready <= 1'b0;
      stall_remaining--;
      if (stall_remaining <= 0) stall_state = 2;
    end else if (backpressure_run && stall_state == 0 && core_rst_n && fabric_rst_n && fab_out_valid === 1'b1 &&
                 fab_out_data[31:28] >= 4'h5 && fab_out_data[31:28] <= 4'h7) begin
      fab_out_ready <= 1'b0;
      stall_state = 1;
      stall_remaining = stall_cycles;
      $display("fab_out_ready held low for %0d fabric cycles from %0.0f ns", stall_cycles, $realtime);
    end else begin
      fab_out_ready <= int'(lfsr[9:3]) >= out_stall_percent * 128 / 100;
    end
  end

  always @(posedge fabric_clk) begin
    if (!core_rst_n) core_reset_fabric_edges++;
    else core_reset_fabric_edges = 0;

    if (fab_in_valid && fab_in_ready === 1'b1) begin
      if (!fabric_rst_n) fail("fab_in accepted a word in fabric reset");
      if (core_reset_fabric_edges > 3) fail("fab_in accepted a word more than 3 fabric edges into core reset");
      inbound_accepted(fab_in_data, fab_in_last);
    end

    if (out_hold && out_hold_generation == reset_generation && core_rst_n && fabric_rst_n) begin
      if (fab_out_valid !== 1'b1 || {fab_out_last, fab_out_data} !== out_held)
        fail($sformatf("fab_out changed from %09h before the word was taken", out_held));
    end
    out_hold = fab_out_valid === 1'b1 && !fab_out_ready && core_rst_n && fabric_rst_n;
    out_held = {fab_out_last, fab_out_data};
    out_hold_generation = reset_generation;

    if (fab_out_valid === 1'b1 && fab_out_ready) begin
      if (!core_rst_n || !fabric_rst_n) reset_words++;
      else outbound_word(fab_out_data, fab_out_last);
      if (stall_watch) stall_words++;
    end
  end

  // main steps
  task automatic release_due_commands();
    while (command_position < command_lines) begin
      logic [36:0] entry;
      entry = command_memory[command_position];
      if (entry[35:32] == 4'hf) begin
        // commands due at a pause are let go two cycles into it, so their first word reaches the port
        // after a commit due at that count has applied, which takes at most three cycles
        if (hold_index == longint'(entry[31:0]) && (hold_start < 0 || core_cycle - hold_start < 2)) break;
        if (samples_accepted >= longint'(entry[31:0]) || stream_index >= sample_total) command_position++;
        else break;
      end else if (entry[35:32] == 4'he) begin
        hold_index = longint'(entry[31:0]);
        command_position++;
      end else begin
        push_word(entry[31:0], entry[32], 1'b0);
        command_position++;
      end
    end
  endtask

  task automatic run_stream();
    command_position = 0;
    stream_index = 0;
    last_accept_cycle = -1000;
    stream_active = 1'b1;
    while (stream_index < sample_total || command_position < command_lines) begin
      @(negedge core_clk);
      release_due_commands();
    end
    stream_active = 1'b0;
  endtask

  task automatic check_setup();
    for (int c = 0; c < 4; c++) read_registers(16'(16 * (c + 1)), 6, "reading the configuration back");
    read_registers(SAMPLE_COUNT, STATUS_REGISTERS, "reading the status after setup");
  endtask

  function automatic int expected_status(input logic [15:0] address, output logic [31:0] value);
    for (int i = 0; i + 1 < status_lines; i += 2) begin
      if (status_memory[i][15:0] == address && status_memory[i][31:16] == 16'h0) begin
        value = status_memory[i + 1][31:0];
        return value != 32'hffff_ffff ? 1 : 0;
      end
    end
    value = 32'h0;
    return 0;
  endfunction

  function automatic bit all_expected_received();
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_pointer[s] < stream_list[s].size()) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    logic [31:0] previous [0:STATUS_REGISTERS-1];
    logic [31:0] transforms_target;
    bit has_target;
    int unchanged;
    int words_before;
    has_target = expected_status(TRANSFORMS, transforms_target) != 0;
    unchanged = 0;
    foreach (previous[i]) previous[i] = 32'hffff_ffff;
    forever begin
      bit same;
      bit done;
      words_before = tracker_words;
      read_registers(SAMPLE_COUNT, STATUS_REGISTERS, "polling the status");
      same = 1'b1;
      for (int i = 1; i < STATUS_REGISTERS; i++) begin
        if (reply_values[i] != previous[i]) same = 1'b0;
        previous[i] = reply_values[i];
      end
      unchanged = same ? unchanged + 1 : 0;
      done = unchanged > 0;
      if (compare_mode == COMPARE_EXACT && !all_expected_received()) done = 1'b0;
      if (has_target && reply_values[8'(TRANSFORMS - SAMPLE_COUNT)] < transforms_target) done = 1'b0;
      if (test_name == "fft4096" && reply_values[8'(FFT4096_CYCLES - SAMPLE_COUNT)] == 32'h0) done = 1'b0;
      if (done) break;
      if (unchanged >= quiet_limit) begin
        $display("status unchanged over %0d polls, checking as it stands", unchanged);
        break;
      end
      repeat (quiet_cycles) @(negedge core_clk);
      if (tracker_words != words_before) unchanged = 0;
    end
  endtask

  task automatic check_status_file();
    for (int i = 0; i + 1 < status_lines; i += 2) begin
      logic [15:0] address;
      logic [31:0] value;
      address = status_memory[i][15:0];
      value = status_memory[i + 1][31:0];
      read_registers(address, 1, "reading status.hex registers");
      if (value == 32'hffff_ffff) continue;
      if (backpressure_run && address == LOST_WORDS) continue;
      if (reply_values[0] != value)
        fail($sformatf("register %04h reads %0d (%08h), status.hex expects %0d (%08h)", address, reply_values[0],
                       reply_values[0], value, value));
    end
  endtask

  task automatic check_streams();
    int expected_words;
    expected_words = 0;
    for (int s = 0; s < STREAMS; s++) begin
      expected_words += stream_list[s].size();
      if (compare_mode == COMPARE_EXACT && stream_pointer[s] < stream_list[s].size() && !stream_failed[s])
        fail($sformatf("channel %0d sf_code %0d: %0d of %0d expected words received, next expected %08h", s / 8, s % 8,
                       stream_pointer[s], stream_list[s].size(), expected_memory[stream_list[s][stream_pointer[s]]][31:0]));
      if (compare_mode == COMPARE_SUBSET) begin
        for (int k = stream_pointer[s]; k < stream_list[s].size(); k++) note_skipped(stream_list[s][k]);
        stream_pointer[s] = stream_list[s].size();
      end
    end
    $display("tracker words: %0d received, %0d matched, %0d from the model, %0d absent", tracker_words, compared_words,
             expected_words, skipped_words);
  endtask

  task automatic malformed_extras();
    int errors_before;
    errors_before = errors_certain;
    push_word({4'h1, 4'h0, 8'd2, 16'h0041}, 1'b0, 1'b0);
    push_word(32'h00ab_cdef, 1'b1, 1'b0);
    push_word({4'h1, 4'h0, 8'd1, 16'h0041}, 1'b0, 1'b0);
    push_word(32'h0012_3456, 1'b0, 1'b0);
    push_word(32'h0065_4321, 1'b1, 1'b0);
    push_word({4'h1, 4'h0, 8'd1, 16'h0080}, 1'b0, 1'b0);
    push_word(32'h0000_0001, 1'b1, 1'b0);
    push_word({4'h1, 4'h0, 8'd1, 16'h0016}, 1'b0, 1'b0);
    push_word(32'h0000_0001, 1'b1, 1'b0);
    push_word({4'h1, 4'h0, 8'd2, 16'h0045}, 1'b0, 1'b0);
    push_word(32'h0000_0011, 1'b0, 1'b0);
    push_word(32'h0000_0022, 1'b1, 1'b0);
    push_word({4'h1, 4'h0, 8'd0, 16'h0041}, 1'b1, 1'b0);
    push_read(16'h008d, 1, 1'b0);
    push_read(16'h008c, 2, 1'b0);
    push_read(16'h0010, 0, 1'b0);
    push_read(16'h0000, 1, 1'b0);
    push_word({4'h0, 4'h0, 8'd1, 16'h0010}, 1'b1, 1'b0);
    push_word({4'h5, 4'h0, 8'd1, 16'h0010}, 1'b1, 1'b0);
    push_word({4'hf, 4'h0, 8'd1, 16'h0041}, 1'b0, 1'b0);
    push_word(32'h0000_0005, 1'b1, 1'b0);
    push_word({4'h2, 4'h8, 8'd2, 16'h0000}, 1'b0, 1'b0);
    push_word(32'h0000_0000, 1'b1, 1'b0);
    push_word({4'h2, 4'h8, 8'd1, 16'h0000}, 1'b1, 1'b0);
    push_word({4'h2, 4'h8, 8'd1, 16'h0000}, 1'b0, 1'b0);
    push_word(32'h0000_0000, 1'b0, 1'b0);
    push_word(32'h0000_0000, 1'b1, 1'b0);
    push_word({4'h4, 4'h0, 8'd1, 16'h0000}, 1'b1, 1'b0);
    push_word({4'h3, 4'h0, 8'd1, 16'h0010}, 1'b0, 1'b0);
    push_word(32'h0000_0000, 1'b1, 1'b0);
    push_commit(4'h8, 32'h0);
    wait_idle("sending malformed packets");
    if (errors_certain - errors_before != 18)
      fail($sformatf("bench counts %0d malformed extras, 18 were meant", errors_certain - errors_before));
    read_registers(16'h0040, 6, "reading channel 3 after malformed writes");
    read_registers(PACKET_ERRORS, 1, "reading PACKET_ERRORS after malformed packets");
    $display("malformed packets counted: %0d", reply_values[0]);
  endtask

  // with no samples a commit for a later target stays pending, so it comes after the status file check.
  // A second commit is rejected without a reply, and the first keeps its channel's old active values
  task automatic rejected_commit();
    logic [31:0] frequency;
    logic [31:0] status;
    logic [31:0] rejected;
    frequency = active_registers[0][1];
    push_word({4'h1, 4'h0, 8'd1, 16'h0011}, 1'b0, 1'b0);
    push_word(32'h0012_3456, 1'b1, 1'b0);
    push_commit(4'h1, 32'h0000_0100);
    read_registers(COMMIT_STATUS, 1, "reading COMMIT_STATUS with a commit pending");
    if (reply_values[0] != 32'h1) fail($sformatf("COMMIT_STATUS reads %08h with a commit pending", reply_values[0]));
    push_commit(4'h2, 32'h0);
    wait_idle("sending a commit while one is pending");
    read_registers(COMMIT_STATUS, 2, "reading COMMIT_STATUS after the rejected commit");
    status = reply_values[0];
    if (reply_values[0] != 32'h1 || reply_values[1] != 32'h0)
      fail($sformatf("COMMIT_STATUS %08h and COMMIT_SAMPLE %0d after the rejected commit, expected 1 and 0",
                     reply_values[0], reply_values[1]));
    read_registers(REJECTED_PACKETS, 1, "reading REJECTED_PACKETS after the rejected commit");
    rejected = reply_values[0];
    if (reply_values[0] != 32'h1) fail($sformatf("REJECTED_PACKETS reads %0d after one rejected commit", reply_values[0]));
    read_registers(16'h0010, 6, "reading channel 0 with its commit pending");
    if (reply_values[1] != frequency)
      fail($sformatf("FREQUENCY of channel 0 reads %08h with its commit pending, expected %08h", reply_values[1],
                     frequency));
    $display("commit while one is pending: COMMIT_STATUS %0d, REJECTED_PACKETS %0d", status, rejected);
  endtask

  task automatic report_state();
    $display("state: %0d samples accepted, %0d words queued, %0d reads and %0d commits open, %0d tracker words",
             samples_accepted, tx_data.size(), read_expect.size(), commit_expect.size(), tracker_words);
  endtask

  // a register whose reset is low from time zero sees no edge in simulation, so the ports stay idle until
  // two edges of each clock have passed in reset
  task automatic initial_reset();
    #0.5;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    reset_asserted(1'b1, 1'b1);
    wait (core_cycle >= 2 && fabric_cycle >= 2);
    #0.3;
    step_off_edges();
    power_up = 1'b0;
    push_setup();
    present_inbound();
    release_resets();
  endtask

  task automatic final_reset();
    assert_resets(1'b1, 1'b1);
    free_stream = 1'b0;
    fabric_stretch_ns = 0.0;
    gaps_enabled = 1'b1;
    tx_id.delete();
    tx_data.delete();
    tx_last.delete();
    accepted_words.delete();
    for (int s = 0; s < STREAMS; s++) begin
      stream_pointer[s] = 0;
      stream_received[s] = 0;
      stream_failed[s] = 1'b0;
    end
    tracker_words = 0;
    compare_mode = run_compare_mode;
    push_setup();
    present_inbound();
    release_resets();
  endtask

  task automatic parse_options();
    int value;
    string text;
    if (!$value$plusargs("test=%s", test_name)) abort("no +test=NAME given");
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if ($value$plusargs("fabric_offset_ns=%s", text)) fabric_offset_ns = text.atoreal();
    if ($value$plusargs("drift_ns=%s", text)) drift_ns = text.atoreal();
    if ($value$plusargs("event_step_ns=%s", text)) event_step_ns = text.atoreal();
    if ($value$plusargs("events=%d", value)) event_count = value;
    if ($value$plusargs("stall_cycles=%d", value)) stall_cycles = value;
    if ($value$plusargs("busy_samples=%d", value)) busy_samples = value;
    if ($value$plusargs("idle_cycles=%d", value)) idle_cycles = value;
    if ($value$plusargs("quiet_cycles=%d", value)) quiet_cycles = value;
    if ($value$plusargs("out_stall_percent=%d", value)) out_stall_percent = value;
    if ($value$plusargs("seed=%d", value)) seed = value;
    case_name = test_name;
    if (test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_both") case_name = "reset";
    if (test_name == "backpressure") case_name = "workload";
    if (test_name == "sf12_pair") case_name = "";
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "") abort({"test ", test_name, " needs +case=NAME"});
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("then_case=%s", then_case));
    split_cases(then_case != "" ? then_case : then_name);
    configure_test();
    if (period_ns <= 0.0) abort("period_ns must be positive");
    if (fabric_offset_ns < 1.0 || fabric_offset_ns >= 20.0) abort("fabric_offset_ns must lie in 1 to 20");
    core_half_ns = period_ns / 2.0;
    lfsr = 32'h1234_5678 ^ 32'(seed);
  endtask

  task automatic configure_test();
    sweep_core = test_name == "reset_core" || test_name == "reset_both";
    sweep_fabric = test_name == "reset_fabric" || test_name == "reset_both";
    backpressure_run = test_name == "backpressure";
    poll_enable = test_name == "workload" || test_name == "config_change" || test_name == "commit_pending" ||
                  test_name == "malformed" || test_name == "crowded";
    run_compare_mode = COMPARE_EXACT;
    if (test_name == "maxrate" || test_name == "service" || backpressure_run) run_compare_mode = COMPARE_SUBSET;
    compare_mode = run_compare_mode;
    if (test_name != "workload" && test_name != "partial" && test_name != "idle" && test_name != "fft4096" &&
        test_name != "maxrate" && test_name != "config_change" && test_name != "commit_pending" &&
        test_name != "malformed" && test_name != "crowded" &&
        test_name != "silence" && test_name != "sustained" && test_name != "sf12_pair" && test_name != "service" &&
        !backpressure_run && !sweep_core && !sweep_fabric)
      abort({"unknown test ", test_name});
  endtask

  function automatic real case_limit_ns();
    real limit_ns;
    limit_ns = (real'(sample_total) * (sample_interval == 0 ? 8.0 : real'(sample_interval)) + 250000.0 +
                real'(idle_cycles)) * period_ns;
    if (sweep_core || sweep_fabric) limit_ns += real'(sample_total) * 8.0 * period_ns + real'(event_count) * 20000.0;
    if (backpressure_run) limit_ns += real'(stall_cycles) * 20.0;
    return limit_ns;
  endfunction

  // +then_case may name several cases, separated by commas, which follow one another
  task automatic split_cases(input string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) then_cases.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  // a further case runs after both resets, with the counts and checks of its own test
  task automatic chain_case(input string name);
    test_name = then_name;
    case_name = name;
    configure_test();
    compared_words = 0;
    skipped_words = 0;
    skipped_symbols = 0;
    polls = 0;
    load_case();
    watchdog_limit_ns = $realtime + case_limit_ns();
    $display("test %s on case %s follows", test_name, case_name);
    final_reset();
    wait_idle("sending the setup of the second case");
  endtask

  task automatic run_checks();
    check_setup();

    if (sample_interval == 0) begin
      repeat (idle_cycles) @(negedge core_clk);
    end else begin
      run_stream();
    end
    wait_idle("finishing the commands");
    wait_quiet();
    check_status_file();
    if (test_name == "idle") rejected_commit();

    if (test_name == "workload") begin
      read_registers(MISSED_WINDOWS, 1, "reading MISSED_WINDOWS");
      $display("FIGURE missed_windows %0d", reply_values[0]);
    end
    if (test_name == "fft4096") begin
      read_registers(FFT4096_CYCLES, 1, "reading FFT4096_CYCLES");
      $display("FIGURE fft4096_cycles %0d", reply_values[0]);
      if (reply_values[0] < 32'd24576 || reply_values[0] >= 32'd25000)
        fail($sformatf("FFT4096_CYCLES %0d is outside 24576 to 24999", reply_values[0]));
    end
    if (test_name == "silence") begin
      read_registers(SLOT_STATUS, 4, "reading the slot status after the silent stream");
      $display("silent stream: SLOT_STATUS %02h, %0d slot overflows, %0d sync timeouts, %0d detections, %0d tracker words",
               reply_values[0], reply_values[1], reply_values[2], reply_values[3], tracker_words);
      if (reply_values[0] != 32'h0 || reply_values[3] != 32'h0 || tracker_words != 0)
        fail("a slot was taken or a word sent on the silent stream");
    end

    check_streams();
    if (poll_enable) $display("%0d register reads during the stream", polls);
    if (backpressure_run && (stall_read_id < 0 || stall_watch))
      fail("the read sent during the stall was not answered after it");
    if (compare_mode == COMPARE_SUBSET) begin
      logic [31:0] missed;
      logic [31:0] lost;
      read_registers(MISSED_WINDOWS, 1, "reading MISSED_WINDOWS");
      missed = reply_values[0];
      read_registers(LOST_WORDS, 1, "reading LOST_WORDS");
      lost = reply_values[0];
      $display("MISSED_WINDOWS %0d, LOST_WORDS %0d, absent words %0d, absent symbols of tracked packets %0d", missed,
               lost, skipped_words, skipped_symbols);
      if (backpressure_run && longint'(lost) != longint'(skipped_words))
        fail($sformatf("%0d expected words are absent, LOST_WORDS is %0d", skipped_words, lost));
      if (!backpressure_run && skipped_words > 0 && missed == 32'h0 && lost == 32'h0)
        fail($sformatf("%0d expected words are absent and no drop was counted", skipped_words));
      if (!backpressure_run && longint'(skipped_symbols) > longint'(missed) + longint'(lost))
        fail($sformatf("%0d symbols of tracked packets are absent, MISSED_WINDOWS is %0d", skipped_symbols, missed));
      if (test_name == "service") begin
        $display("FIGURE service_missed_windows %0d", missed);
        if (missed != 32'h0) fail($sformatf("%0d windows missed in service", missed));
        if (skipped_words > 0) fail($sformatf("%0d words of the model absent in service", skipped_words));
      end
    end

    if (test_name == "malformed") malformed_extras();
  endtask

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_pointer[s] = 0;
      stream_received[s] = 0;
      stream_failed[s] = 1'b0;
    end
    foreach (reply_values[i]) reply_values[i] = 32'h0;
    foreach (rx_values[i]) rx_values[i] = 32'h0;
    foreach (packets[i]) packets[i] = '0;
    rx_read = '0;
    rx_commit = '0;
    clear_model();
    parse_options();
    fork
      drive_core_clock();
      drive_fabric_clock();
      traffic_loop();
      poll_loop();
    join_none
    if (backpressure_run) begin
      fork
        stall_read();
      join_none
    end
    load_case();
    watchdog_limit_ns = case_limit_ns();
    fork
      watchdog();
    join_none
    $display("test %s on case %s, core period %0.3f ns, fabric period 20 ns from %0.3f ns", test_name, case_name,
             period_ns, fabric_offset_ns);

    initial_reset();
    wait_idle("sending the setup");
    if (sweep_core || sweep_fabric) begin
      reset_sweep();
      if (sweep_core && sweep_fabric) scan_mode_reset();
      load_units();
      final_reset();
      wait_idle("sending the setup after the last reset");
    end
    run_checks();
    if (then_name != "") begin
      foreach (then_cases[i]) begin
        chain_case(then_cases[i]);
        run_checks();
      end
    end

    if (rx_position != 0) fail("an outbound packet was left unfinished");
    $display("%0d samples, %0d core cycles", samples_accepted, core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
