module packet_tracker (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         point_clock,

  input  logic [95:0]  chip_count,
  input  logic         chip_written,
  input  logic [1:0]   written_channel,
  input  logic [23:0]  written_count,
  input  logic [7:0]   written_sf_mask,
  input  logic [31:0]  written_threshold,
  input  logic [9:0]   written_payload,

  input  logic [3:0]   channel_enable,
  input  logic [31:0]  channel_sf_mask,
  input  logic [7:0]   sample_spacing,
  input  logic [95:0]  channel_chip_start,
  input  logic [31:0]  commit_sample,
  input  logic [3:0]   channel_restart,

  output logic         dechirp_job_start,
  output logic [1:0]   dechirp_job_channel,
  output logic [2:0]   dechirp_job_sf_code,
  output logic [23:0]  dechirp_job_start_chip,
  output logic         dechirp_job_down,
  output logic         dechirp_job_pair,
  output logic         dechirp_job_all_banks,
  output logic [15:0]  dechirp_job_tag,
  input  logic         dechirp_busy,
  input  logic         dechirp_first_read,
  input  logic         dechirp_load_done,

  output logic         engine_job_start,
  output logic [2:0]   engine_job_sf_code,
  output logic         engine_job_pair,
  output logic         engine_job_all_banks,
  output logic [15:0]  engine_job_tag,
  input  logic         engine_busy,
  input  logic         engine_done,

  input  logic         peak_valid,
  input  logic [15:0]  peak_tag,
  input  logic [11:0]  peak_bin,
  input  logic [31:0]  peak_magnitude,
  input  logic         peak_preamble,
  output logic [31:0]  window_threshold,
  output logic [31:0]  search_suspend,

  input  logic         release_request,
  input  logic [2:0]   release_slot,

  output logic         word_valid,
  output logic [31:0]  word_data,
  output logic         word_last,
  output logic         word_next,
  input  logic         word_ready,

  output logic [31:0]  missed_windows,
  output logic [31:0]  slot_overflows,
  output logic [31:0]  sync_timeouts,
  output logic [31:0]  detections,
  output logic [31:0]  transforms,
  output logic [31:0]  lost_words,
  output logic [7:0]   slot_busy,
  output logic         busy
);

  localparam logic [1:0] KIND_SEARCH = 2'd0;
  localparam logic [1:0] KIND_SYNC = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [5:0] LAST_ENTRY = 6'd39;
  localparam logic [5:0] PASS_LENGTH = 6'd40;
  localparam logic [10:0] SYNC_WINDOWS = 11'd10;

  typedef enum logic [3:0] {
    SEQUENCE_IDLE,
    SEQUENCE_RESULT,
    SEQUENCE_KILL,
    SEQUENCE_FINISH,
    SEQUENCE_OFFSET,
    SEQUENCE_DELTA,
    SEQUENCE_SCORE,
    SEQUENCE_PLACE,
    SEQUENCE_BASE,
    SEQUENCE_FIRST,
    SEQUENCE_START_HEADER,
    SEQUENCE_START_TIMING
  } sequence_state_t;

  function automatic logic [12:0] window_length(input logic [2:0] sf_code);
    return 13'd32 << sf_code;
  endfunction

  function automatic logic [12:0] half_length(input logic [2:0] sf_code);
    return 13'd16 << sf_code;
  endfunction

  function automatic logic [11:0] bin_mask(input logic [2:0] sf_code);
    return 12'((13'd32 << sf_code) - 13'd1);
  endfunction

  function automatic logic [15:0] transform_cycles(input logic [2:0] sf_code);
    case (sf_code)
      3'd0: return 16'd87;
      3'd1: return 16'd199;
      3'd2: return 16'd455;
      3'd3: return 16'd1031;
      3'd4: return 16'd2311;
      3'd5: return 16'd5127;
      3'd6: return 16'd11271;
      default: return 16'd24583;
    endcase
  endfunction

  // cycles until the engine and every bank are free once a job of this size starts, at most
  function automatic logic [15:0] job_hold(input logic [2:0] sf_code, input logic [15:0] hold);
    logic [15:0] load;
    load = {3'd0, 13'd32 << sf_code} + 16'd11;
    return ((load > hold) ? load : hold) + transform_cycles(sf_code);
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [6:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {26'd0, increment};
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    return (value == 32'hffff_ffff) ? value : value + 32'd1;
  endfunction

  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // per-channel views
  logic [23:0] count [4];
  logic [3:0]  channel_off;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      count[c] = chip_count[24*c +: 24];
      channel_off[c] = !channel_enable[c] || channel_restart[c];
    end
  end

  // state declarations
  logic [31:0] pair_hold;
  logic [1:0]  pair_wait [32];

  // a search entry keeps a count of the windows that end on its latest grid points, and a slot the count
  // of those before its next end, since their ends follow from the grid
  logic [31:0] search_valid;
  logic [2:0]  search_count [32];
  logic [8:0]  last_grid [4];

  logic [7:0]  slot_active;
  logic [7:0]  slot_data_phase;
  logic [7:0]  slot_kill;
  logic [7:0]  slot_released;
  logic [7:0]  slot_pending;
  logic [2:0]  slot_count [8];
  logic [1:0]  slot_channel [8];
  logic [2:0]  slot_sf [8];
  // sync windows: each window's magnitude in four significant bits and whether it has a result, the last
  // result's window and tone, the first window of its run, and the strongest window (slot_down_index) with
  // its magnitude, tone and code and the first and last windows of its run
  logic [3:0]  slot_last_index [8];
  logic [3:0]  slot_run_index [8];
  logic [11:0] slot_run_tone [8];
  logic [9:0]  slot_window_valid [8];
  logic [7:0]  slot_window_code [8][10];
  logic [31:0] slot_best_magnitude [8];
  logic [11:0] slot_best_tone [8];
  logic [7:0]  slot_best_code [8];
  logic [3:0]  slot_down_index [8];
  logic [3:0]  slot_best_low [8];
  logic [3:0]  slot_best_high [8];
  logic [31:0] slot_floor [8];
  // preamble bin until the sync result, frequency offset after it
  logic [11:0] slot_offset [8];
  logic [10:0] slot_symbols [8];
  logic [10:0] slot_generated [8];
  logic [10:0] slot_resolved [8];
  logic [23:0] slot_next_end [8];

  sequence_state_t sequence_state;
  logic [2:0]  sequence_slot;
  logic [1:0]  sequence_channel;
  logic [2:0]  sequence_sf;
  logic [4:0]  sequence_down_index;

  logic        result_pending;
  logic [1:0]  result_kind;
  logic [1:0]  result_channel;
  logic [2:0]  result_sf;
  logic [2:0]  result_slot;
  logic [9:0]  result_index;
  logic [23:0] result_first_end;
  logic [9:0]  result_payload;
  logic        result_discard;
  logic        result_late;
  logic [11:0] result_bin;
  logic [31:0] result_magnitude;
  logic        result_preamble;

  // first-window flags, kept as each channel's chips since its restart, which stop at the ring length
  logic [12:0] run_chips [4];
  logic [12:0] written_run;

  assign written_run = run_chips[written_channel] + 13'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        run_chips[c] <= 13'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (channel_off[c]) begin
          if (run_chips[c] != 13'd0) begin
            run_chips[c] <= 13'd0;
          end
        end else if (chip_written && written_channel == 2'(c) && !run_chips[c][12]) begin
          run_chips[c] <= run_chips[c] + 13'd1;
        end
      end
    end
  end

  // sf11 and sf12 grid offset in steps of 16 chips, taken at a restart from its commit sample and CHIP_START.
  // It puts their grid points on the sample count, so the 512-chip steps between the channels hold whatever
  // their CHIP_START values and restart samples
  logic [7:0]  grid_offset [4];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        grid_offset[c] <= 8'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [11:0] lead;
        lead = commit_sample[14:3] - channel_chip_start[24*c +: 12];
        if (channel_restart[c]) begin
          grid_offset[c] <= lead[11:4];
        end
      end
    end
  end

  // chip event, grid decode
  logic [11:0] written_offset;
  logic [7:0]  written_point;
  logic [7:0]  written_hit;

  assign written_offset = written_count[11:0] + {grid_offset[written_channel], 4'd0} + {1'b0, written_channel, 9'd0};

  always_comb begin
    for (int sf = 0; sf < 8; sf++) begin
      written_point[sf] = (((sf >= 6) ? written_offset : written_count[11:0]) & ((12'd16 << sf) - 12'd1)) == 12'd0;
      written_hit[sf] = written_point[sf] && ((written_run >> (sf + 5)) != 13'd0) && written_sf_mask[sf] && !channel_off[written_channel];
    end
  end

  // window values
  // every search and sync window ends on a count that is a multiple of 16, so the THRESHOLD and PAYLOAD_SYMBOLS
  // of the chip that brought each such count are kept for as long as a window ending there can be pending.
  // A point whose lowest set bit of count[8:4] is bit s is a grid point of sf5 to sf(5+s) alone, and the seven
  // windows of an entry span less than four spacings of that kind, so each kind keeps four, indexed by count.
  // The sf10 points keep seven, the most that can be pending, in a ring of their own. The sf11 and sf12 points
  // lie on their own grid and keep all four of the chip ring, and every window ending on one of them reads it
  // there
  localparam int POINT_SLOTS = 20;
  localparam int SF10_SLOTS = 7;
  localparam int LARGE_SLOTS = 4;

  logic [41:0] point_values [4][POINT_SLOTS];
  logic [41:0] sf10_values [4][SF10_SLOTS];
  logic [41:0] large_values [4][LARGE_SLOTS];
  logic [2:0]  sf10_slot [4];
  logic [2:0]  sf10_point [4];
  logic [4:0]  written_slot;
  logic [2:0]  written_sf10;

  function automatic logic [4:0] point_slot(input logic [7:0] point);
    if (point[0]) begin
      return {3'd0, point[2:1]};
    end else if (point[1]) begin
      return 5'd4 + {3'd0, point[3:2]};
    end else if (point[2]) begin
      return 5'd8 + {3'd0, point[4:3]};
    end else if (point[3]) begin
      return 5'd12 + {3'd0, point[5:4]};
    end
    return 5'd16 + {3'd0, point[6:5]};
  endfunction

  function automatic logic [41:0] window_values(input logic [1:0] channel, input logic [23:0] window_end);
    logic [11:0] offset_end;
    logic [2:0]  back;
    logic [2:0]  slot;
    offset_end = window_end[11:0] + {grid_offset[channel], 4'd0} + {1'b0, channel, 9'd0};
    back = sf10_point[channel] - window_end[11:9];
    slot = (sf10_slot[channel] >= back) ? sf10_slot[channel] - back : sf10_slot[channel] + 3'd7 - back;
    if (offset_end[9:0] == 10'd0) begin
      return large_values[channel][offset_end[11:10]];
    end else if (window_end[8:4] == 5'd0) begin
      return sf10_values[channel][slot];
    end
    return point_values[channel][point_slot(window_end[11:4])];
  endfunction

  assign written_slot = point_slot(written_count[11:4]);
  assign written_sf10 = (sf10_slot[written_channel] == 3'd6) ? 3'd0 : sf10_slot[written_channel] + 3'd1;

  // the values run on a clock of their own, open only on the edges that write a point, so that their leaf
  // gates stay still between points
  always_ff @(posedge point_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int v = 0; v < POINT_SLOTS; v++) begin
          point_values[c][v] <= 42'd0;
        end
        for (int v = 0; v < SF10_SLOTS; v++) begin
          sf10_values[c][v] <= 42'd0;
        end
        for (int v = 0; v < LARGE_SLOTS; v++) begin
          large_values[c][v] <= 42'd0;
        end
        sf10_slot[c] <= 3'd0;
        sf10_point[c] <= 3'd0;
      end
    end else if (chip_written && written_count[3:0] == 4'd0) begin
      for (int c = 0; c < 4; c++) begin
        if (written_channel == 2'(c)) begin
          if (written_point[6]) begin
            large_values[c][written_offset[11:10]] <= {written_threshold, written_payload};
          end
          if (written_count[8:4] == 5'd0) begin
            sf10_values[c][written_sf10] <= {written_threshold, written_payload};
            sf10_slot[c] <= written_sf10;
            sf10_point[c] <= written_count[11:9];
          end else begin
            point_values[c][written_slot] <= {written_threshold, written_payload};
          end
        end
      end
    end
  end

  logic        grid_valid;
  logic [1:0]  grid_channel;
  logic [8:0]  grid_count;
  logic [7:0]  grid_point;
  logic [7:0]  grid_hit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      grid_valid <= 1'b0;
      grid_channel <= 2'd0;
      grid_count <= 9'd0;
      grid_point <= 8'd0;
      grid_hit <= 8'd0;
    end else begin
      grid_valid <= chip_written;
      if (chip_written) begin
        grid_channel <= written_channel;
        grid_count <= written_count[12:4];
        grid_point <= written_point;
        grid_hit <= written_hit;
      end
    end
  end

  // detection side effects, decided by the sequencer
  logic        detect;
  logic        detect_allocate;
  logic [4:0]  detect_pair;
  logic        slot_free_any;
  logic [2:0]  allocate_slot;

  assign detect_pair = {result_channel, result_sf};
  assign slot_free_any = !(&slot_active);
  assign allocate_slot = lowest_set(~slot_active);
  assign detect = sequence_state == SEQUENCE_RESULT && result_kind == KIND_SEARCH && result_preamble && !result_discard && !result_late && !channel_off[result_channel] && !pair_hold[detect_pair];
  assign detect_allocate = detect && slot_free_any;

  // search window creation
  logic [7:0]  create_search;
  logic [7:0]  replace_search;
  logic [7:0]  flush_search;
  logic [7:0]  create_full;
  logic [5:0]  gap_windows;
  logic [7:0]  holdoff_step;
  logic [7:0]  holdoff_end;

  always_comb begin
    for (int sf = 0; sf < 8; sf++) begin
      logic [4:0] pair;
      pair = {grid_channel, 3'(sf)};
      holdoff_step[sf] = grid_valid && grid_point[sf] && pair_hold[pair] && pair_wait[pair] != 2'd0;
      holdoff_end[sf] = holdoff_step[sf] && pair_wait[pair] == 2'd1;
      create_search[sf] = grid_valid && grid_hit[sf] && (!pair_hold[pair] || holdoff_end[sf]) && !(detect_allocate && detect_pair == pair) && !channel_off[grid_channel];
      flush_search[sf] = grid_valid && grid_point[sf] && !create_search[sf] && search_valid[pair];
      create_full[sf] = create_search[sf] && search_count[pair] == 3'd7;
      replace_search[sf] = create_full[sf];
    end
  end

  // a grid point that makes no window, after a mask change, drops the pending ones, so those of an entry
  // always end on consecutive grid points
  always_comb begin
    gap_windows = 6'd0;
    for (int sf = 0; sf < 8; sf++) begin
      if (flush_search[sf]) begin
        gap_windows = gap_windows + {3'd0, search_count[{grid_channel, 3'(sf)}]};
      end
    end
  end

  // sweep over slots, window readiness
  logic [2:0]  sweep_slot;
  logic        sweep_running;
  logic [23:0] sweep_difference;
  logic [11:0] sweep_margin;
  logic        sweep_late;
  logic [7:0]  sequence_touch;
  logic [7:0]  slot_allocate;

  logic        sweep_stage_valid;
  logic [2:0]  sweep_stage_slot;
  logic        sweep_stage_ready;
  logic        sweep_stage_late;

  assign sweep_running = |slot_active;
  assign sweep_difference = count[slot_channel[sweep_slot]] - slot_next_end[sweep_slot];
  assign sweep_margin = 12'(13'd4096 - window_length(slot_sf[sweep_slot]));
  assign sweep_late = (sweep_difference[23:12] != 12'd0) || (sweep_difference[11:0] > sweep_margin);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_slot <= 3'd0;
      sweep_stage_valid <= 1'b0;
      sweep_stage_slot <= 3'd0;
      sweep_stage_ready <= 1'b0;
      sweep_stage_late <= 1'b0;
    end else begin
      sweep_stage_valid <= sweep_running && !sequence_touch[sweep_slot] && !slot_allocate[sweep_slot];
      if (sweep_running) begin
        sweep_slot <= sweep_slot + 3'd1;
        sweep_stage_slot <= sweep_slot;
        sweep_stage_ready <= !sweep_difference[23];
        sweep_stage_late <= sweep_late;
      end
    end
  end

  logic [2:0]  sweep_target;
  logic [10:0] sweep_total;
  logic        sweep_act;
  logic        sweep_drop_new;
  logic        sweep_last;
  logic [23:0] sweep_step;
  logic [23:0] sweep_next_end;
  logic [10:0] sweep_generated;

  assign sweep_target = sweep_stage_slot;
  assign sweep_total = slot_data_phase[sweep_target] ? slot_symbols[sweep_target] : SYNC_WINDOWS;
  assign sweep_act = sweep_stage_valid && sweep_stage_ready && slot_active[sweep_target] && !slot_kill[sweep_target] && slot_generated[sweep_target] != sweep_total && !sequence_touch[sweep_target];
  assign sweep_drop_new = sweep_act && (sweep_stage_late || slot_count[sweep_target] == 3'd7);
  assign sweep_last = sweep_act && slot_data_phase[sweep_target] && sweep_generated == slot_symbols[sweep_target];
  assign sweep_step = slot_data_phase[sweep_target] ? {11'd0, window_length(slot_sf[sweep_target])} : {11'd0, half_length(slot_sf[sweep_target])};
  assign sweep_next_end = slot_next_end[sweep_target] + sweep_step;
  assign sweep_generated = slot_generated[sweep_target] + 11'd1;

  logic        floor_valid;
  logic [2:0]  floor_slot;
  logic [1:0]  floor_channel;
  logic [23:0] floor_end;
  logic [41:0] floor_values;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      floor_valid <= 1'b0;
      floor_slot <= 3'd0;
      floor_channel <= 2'd0;
      floor_end <= 24'd0;
    end else begin
      floor_valid <= sweep_act && !slot_data_phase[sweep_target] && sweep_generated == SYNC_WINDOWS;
      if (sweep_act && !slot_data_phase[sweep_target] && sweep_generated == SYNC_WINDOWS) begin
        floor_slot <= sweep_target;
        floor_channel <= slot_channel[sweep_target];
        floor_end <= slot_next_end[sweep_target];
      end
    end
  end

  assign floor_values = window_values(floor_channel, floor_end);

  // entries touched by another writer this cycle
  logic [39:0] touched;
  logic [39:0] entry_valid;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      touched[p] = (grid_valid && grid_point[p % 8] && grid_channel == 2'(p / 8)) || (detect_allocate && detect_pair == 5'(p)) || channel_off[p / 8];
    end
    for (int s = 0; s < 8; s++) begin
      touched[32 + s] = (sweep_act && sweep_target == 3'(s)) || (sequence_state == SEQUENCE_KILL && sequence_slot == 3'(s));
    end
  end

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      search_valid[p] = search_count[p] != 3'd0;
    end
    for (int s = 0; s < 8; s++) begin
      slot_pending[s] = slot_count[s] != 3'd0;
    end
  end

  assign entry_valid = {slot_pending & ~slot_kill, search_valid};

  // scan and hint fetch
  logic [5:0]  scan_index;
  logic        slot_hint_valid;
  logic [2:0]  slot_hint;
  logic        search_hint_valid;
  logic [4:0]  search_hint;
  logic        scan_active;
  logic [5:0]  fetch_index;
  logic        fetch_from_scan;
  logic [2:0]  fetch_slot;
  logic [1:0]  fetch_channel;
  logic [2:0]  fetch_sf;
  logic [12:0] fetch_start;
  logic [13:0] fetch_distance;
  logic [13:0] fetch_loss;
  logic [12:0] fetch_margin;

  assign scan_active = (|entry_valid) || slot_hint_valid || search_hint_valid;
  assign fetch_from_scan = !slot_hint_valid && !search_hint_valid;
  assign fetch_slot = fetch_index[2:0];

  // the newest pending search window ends on the latest grid point that the grid stage has passed
  logic [8:0]  search_offset;
  logic [8:0]  search_latest;
  logic [8:0]  search_index;
  logic [2:0]  search_back;
  logic [8:0]  search_oldest;
  logic        fetch_parity;

  assign search_offset = {2'd0, fetch_index[4:3], 5'd0} + ((fetch_index[2:1] == 2'b11) ? {1'b0, grid_offset[fetch_index[4:3]]} : 9'd0);
  assign search_back = search_count[fetch_index[4:0]] - 3'd1;
  assign search_latest = last_grid[fetch_index[4:3]] -
                         ((last_grid[fetch_index[4:3]] + search_offset) & ((9'd1 << fetch_index[2:0]) - 9'd1));
  assign search_index = (search_latest + search_offset) >> fetch_index[2:0];
  assign search_oldest = search_latest - 9'(({6'd0, search_back} + 9'd2) << fetch_index[2:0]);
  assign fetch_parity = search_index[0] ^ search_back[0];

  always_comb begin
    if (slot_hint_valid) begin
      fetch_index = {3'b100, slot_hint};
    end else if (search_hint_valid) begin
      fetch_index = {1'b0, search_hint};
    end else begin
      fetch_index = scan_index;
    end
  end

  always_comb begin
    // the oldest pending window of a slot ends count steps before the next end
    if (slot_data_phase[fetch_slot]) begin
      fetch_distance = 14'(({11'd0, slot_count[fetch_slot]} + 14'd1) << ({1'b0, slot_sf[fetch_slot]} + 4'd5));
    end else begin
      fetch_distance = 14'(({11'd0, slot_count[fetch_slot]} + 14'd2) << ({1'b0, slot_sf[fetch_slot]} + 4'd4));
    end
    if (fetch_index[5]) begin
      fetch_channel = slot_channel[fetch_slot];
      fetch_sf = slot_sf[fetch_slot];
      fetch_start = slot_next_end[fetch_slot][12:0] - fetch_distance[12:0];
    end else begin
      fetch_channel = fetch_index[4:3];
      fetch_sf = fetch_index[2:0];
      fetch_start = {search_oldest, 4'd0};
    end
  end

  // a window is lost at its ring deadline or when its successor replaces it, whichever comes first
  always_comb begin
    if (fetch_index[5] && slot_data_phase[fetch_slot]) begin
      fetch_loss = 14'd64 << fetch_sf;
    end else begin
      fetch_loss = 14'd48 << fetch_sf;
    end
    if (fetch_loss > 14'd4096) begin
      fetch_loss = 14'd4096;
    end
    fetch_margin = 13'(14'd4096 - fetch_loss);
  end

  // check stage
  logic        check_valid;
  logic        check_from_scan;
  logic        check_hinted;
  logic [5:0]  check_index;
  logic [1:0]  check_channel;
  logic [2:0]  check_sf;
  logic [12:0] check_start;
  logic [12:0] check_count;

  logic        best_valid;
  logic [5:0]  best_index;
  logic [1:0]  best_channel;
  logic [2:0]  best_sf;
  logic [12:0] best_start;
  logic [12:0] best_age;
  logic [5:0]  pass_count;

  logic        issue_take;
  logic        issue_launch;
  logic        issue_drop;

  logic [12:0] check_age;
  logic        check_live;
  logic        check_expired;
  logic        check_drop;
  logic        check_good;
  logic [12:0] check_margin;
  logic [12:0] best_margin;
  logic        check_parity;
  logic        best_parity;
  logic [22:0] check_key;
  logic [22:0] best_key;
  logic        best_lost;
  logic        check_better;
  logic [2:0]  check_slot;
  logic [2:0]  best_slot;

  // ages are kept modulo 8192, which is safe because the scan drops every entry within a few chips of its age passing 4096
  assign check_slot = check_index[5] ? check_index[2:0] : 3'd0;
  assign best_slot = best_index[5] ? best_index[2:0] : 3'd0;
  assign check_age = check_count - check_start;
  assign check_expired = check_age > 13'd4096;
  assign check_live = check_valid && entry_valid[check_index] && !touched[check_index] && !(issue_take && check_index == best_index);
  assign check_drop = check_live && check_expired;
  // a job that the sf12 reservation holds back is left to the next pass, so that another can go
  logic [15:0] bank_hold;
  logic [12:0] reserve_chips_q;
  logic [12:0] slot_reserve_q;
  logic [12:0] channel_reserve_q;
  logic [12:0] reserve_chips;
  logic [12:0] slot_reserve;
  logic [23:0] reserve_cycles;
  logic [23:0] slot_reserve_cycles;
  logic        fetch_reserve_ok;
  logic        check_reserve_ok;
  logic        check_stale;
  logic        fetch_stale;
  logic        best_reserve_ok;
  logic        best_reserve_now;
  logic [12:0] reserve_chips_safe;
  logic [12:0] slot_reserve_safe;

  // the limits of every size are worked out once a cycle; sf12 search jobs give way to sf12 slot windows
  // only, and sf12 slot jobs to none
  logic [2:0]  spacing_shift;
  logic [23:0] hold_room;
  logic [7:0]  size_fits;
  logic        search_large_fits;

  always_comb begin
    spacing_shift = 3'd0;
    for (int b = 1; b < 8; b++) begin
      if (sample_spacing[b]) begin
        spacing_shift = 3'(b);
      end
    end
  end

  // the distances pass two registers and the decision a third, so a count may have moved since; the chips of
  // a channel are at least 32 cycles apart, so it has moved by at most one chip, which is kept in hand
  assign reserve_chips_safe = (reserve_chips == 13'd0) ? 13'd0 : reserve_chips - 13'd1;
  assign slot_reserve_safe = (slot_reserve == 13'd0) ? 13'd0 : slot_reserve - 13'd1;
  assign reserve_cycles = 24'({reserve_chips_safe, 3'd0} << spacing_shift);
  assign slot_reserve_cycles = 24'({slot_reserve_safe, 3'd0} << spacing_shift);
  assign hold_room = (reserve_cycles > {8'd0, bank_hold}) ? reserve_cycles - {8'd0, bank_hold} : 24'd0;

  always_comb begin
    for (int sf = 0; sf < 8; sf++) begin
      size_fits[sf] = {8'd0, job_hold(3'(sf), 16'd0)} <= reserve_cycles && {8'd0, transform_cycles(3'(sf))} <= hold_room;
    end
    search_large_fits = {8'd0, job_hold(3'd7, 16'd0)} <= slot_reserve_cycles &&
                        {8'd0, transform_cycles(3'd7)} + {8'd0, bank_hold} <= slot_reserve_cycles;
  end

  assign fetch_reserve_ok = (fetch_sf == 3'd7) ? (fetch_index[5] || search_large_fits) : size_fits[fetch_sf];
  assign best_reserve_now = (best_sf == 3'd7) ? (best_index[5] || search_large_fits) : size_fits[best_sf];

  // an entry whose count falls at this edge is fetched with its old count, so it is left out and the pass
  // restarts to take it again. A drop restarts the pass too, because the pass saw that entry only with the
  // window that it drops
  assign fetch_stale = (issue_take && fetch_index == best_index) || (check_drop && fetch_index == check_index);
  assign check_good = check_live && !check_expired && check_reserve_ok;
  assign check_key = {check_index[5], 14'(check_age) + 14'(check_margin), ~check_channel, ~check_sf, ~check_slot};
  assign best_key = {best_index[5], 14'(best_age) + 14'(best_margin), ~best_channel, ~best_sf, ~best_slot};
  assign best_lost = best_valid && (issue_take || touched[best_index] || (check_drop && check_index == best_index) || !best_reserve_ok);
  assign check_better = check_good && (!best_valid || check_key > best_key);

  logic        search_hint_new;
  logic        search_hint_lost;
  logic [2:0]  search_hint_sf;

  assign search_hint_new = |create_search;
  assign search_hint_lost = search_hint_new && search_hint_valid && slot_hint_valid;

  // the hint names the new window that is lost first, which is sf12 at its own end and otherwise the lowest sf
  assign search_hint_sf = create_search[7] ? 3'd7 : lowest_set(create_search);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_index <= 6'd0;
      slot_hint_valid <= 1'b0;
      slot_hint <= 3'd0;
      search_hint_valid <= 1'b0;
      search_hint <= 5'd0;
      check_valid <= 1'b0;
      check_from_scan <= 1'b0;
      check_hinted <= 1'b0;
      check_index <= 6'd0;
      check_channel <= 2'd0;
      check_sf <= 3'd0;
      check_start <= 13'd0;
      check_count <= 13'd0;
      check_margin <= 13'd0;
      check_parity <= 1'b0;
      check_reserve_ok <= 1'b0;
      check_stale <= 1'b0;
    end else begin
      slot_hint_valid <= sweep_act && !sweep_stage_late;
      if (sweep_act) begin
        slot_hint <= sweep_target;
      end

      if (search_hint_new) begin
        search_hint_valid <= 1'b1;
        search_hint <= {grid_channel, search_hint_sf};
      end else if (!slot_hint_valid) begin
        search_hint_valid <= 1'b0;
      end

      check_valid <= scan_active && entry_valid[fetch_index] && !touched[fetch_index] && !fetch_stale;
      check_stale <= scan_active && fetch_stale;
      check_from_scan <= scan_active && fetch_from_scan;
      check_hinted <= search_hint_valid && !slot_hint_valid;
      if (scan_active) begin
        check_index <= fetch_index;
        check_channel <= fetch_channel;
        check_sf <= fetch_sf;
        check_start <= fetch_start;
        check_margin <= fetch_margin;
        check_parity <= fetch_parity;
        check_reserve_ok <= fetch_reserve_ok;
        check_count <= count[fetch_channel][12:0];
      end

      if (scan_active && fetch_from_scan) begin
        scan_index <= (scan_index == LAST_ENTRY) ? 6'd0 : scan_index + 6'd1;
      end
    end
  end

  // best candidate
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      best_valid <= 1'b0;
      best_index <= 6'd0;
      best_channel <= 2'd0;
      best_sf <= 3'd0;
      best_start <= 13'd0;
      best_age <= 13'd0;
      best_margin <= 13'd0;
      best_parity <= 1'b0;
      best_reserve_ok <= 1'b0;
      pass_count <= PASS_LENGTH;
    end else begin
      if (best_lost || check_better) begin
        best_valid <= check_good;
        best_index <= check_index;
        best_channel <= check_channel;
        best_sf <= check_sf;
        best_start <= check_start;
        best_age <= check_age;
        best_margin <= check_margin;
        best_parity <= check_parity;
        best_reserve_ok <= check_reserve_ok;
      end else if (best_valid) begin
        best_age <= count[best_channel][12:0] - best_start;
        best_reserve_ok <= best_reserve_now;
      end

      // a lost hint may hide an entry better than the best, so the pass restarts
      if (!scan_active) begin
        pass_count <= PASS_LENGTH;
      end else if (best_lost || search_hint_lost || check_drop || check_stale) begin
        pass_count <= {5'd0, check_from_scan && !search_hint_lost && !check_drop && !check_stale};
      end else if (check_from_scan && pass_count != PASS_LENGTH) begin
        pass_count <= pass_count + 6'd1;
      end
    end
  end

  // issue
  logic        dechirp_loading;
  logic [2:0]  flight_tail;
  logic [2:0]  flight_loaded;
  logic [2:0]  flight_started;
  logic [2:0]  flight_head;
  logic [1:0]  pair_busy;
  logic        next_pair;
  logic        engine_running;
  logic        engine_active_pair;
  logic        engine_active_all;

  logic        issue_large;
  logic        issue_resources;
  logic        issue_conflict;
  logic [23:0] issue_count;
  logic [12:0] issue_age;
  logic [23:0] issue_start_chip;
  logic [1:0]  issue_kind;
  logic [9:0]  issue_index;
  logic        issue_parity;
  logic [15:0] issue_tag;

  assign issue_large = best_sf == 3'd7;
  assign issue_resources = issue_large ? (pair_busy == 2'b00 && !engine_running && !engine_busy) : !pair_busy[next_pair];
  assign dechirp_loading = flight_loaded != flight_tail || dechirp_busy || dechirp_job_start;

  // a search job waits while the windows of a grid point are on their way to the check, which the hint
  // reaches two cycles after the grid stage
  logic        search_window_coming;

  assign search_window_coming = (grid_valid && grid_hit != 8'd0) || search_hint_valid || check_hinted;

  always_comb begin
    if (best_index[5]) begin
      issue_conflict = (sweep_stage_valid && sweep_stage_slot == best_slot) || (sequence_state == SEQUENCE_KILL && sequence_slot == best_slot);
    end else begin
      issue_conflict = (grid_valid && grid_channel == best_channel) || (sequence_state == SEQUENCE_RESULT && result_kind == KIND_SEARCH) ||
                       search_window_coming;
    end
  end

  // sf12 reservation
  // a job may start only if the engine and all banks are free again before the next known sf12 window
  // becomes ready, with eight times the least sample spacing as the chip period
  logic [15:0] issue_hold;
  logic [12:0] slot_distance [8];
  logic [12:0] pair_distance_next [4];
  logic [12:0] pair_distance [4];
  logic [12:0] channel_distance [4];
  logic [12:0] channel_distance_next;
  logic [12:0] channel_reserve;
  logic [12:0] pair_reserve [2];
  logic [12:0] slot_reserve_next;
  logic [12:0] reserve_chips_next;
  logic        slot_window_pending;
  logic        search_large_pending;
  logic        reserve_moved;
  logic        reserve_change;

  assign issue_hold = job_hold(best_sf, bank_hold);

  function automatic logic [12:0] least(input logic [12:0] a, input logic [12:0] b);
    return (a < b) ? a : b;
  endfunction

  // distances, one per slot and channel
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [15:0] ahead;
      // a slot's next window ends at most 3N = 12,288 chips ahead (the first data window) and at most 4,096
      // behind, so 16 bits hold the distance. It saturates at 8,191 chips, longer than any job holds a bank
      ahead = slot_next_end[s][15:0] - count[slot_channel[s]][15:0];
      if (slot_active[s] && !slot_kill[s] && slot_sf[s] == 3'd7) begin
        slot_distance[s] = ahead[15] ? 13'd0 : (ahead[14:13] != 2'd0) ? 13'h1fff : ahead[12:0];
      end else begin
        slot_distance[s] = 13'h1fff;
      end
    end
    for (int c = 0; c < 4; c++) begin
      logic [10:0] distance;
      distance = 11'd0 - (count[c][10:0] + {grid_offset[c][6:0], 4'd0} + {2'(c), 9'd0});
      if (!channel_off[c] && channel_sf_mask[8 * c + 7] && !pair_hold[{2'(c), 3'd7}]) begin
        channel_distance[c] = {2'd0, distance};
      end else begin
        channel_distance[c] = 13'h1fff;
      end
    end
  end

  // first stage, slot pairs and the channel minimum
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_distance_next[p] = least(slot_distance[2 * p], slot_distance[2 * p + 1]);
    end
    channel_distance_next = least(least(channel_distance[0], channel_distance[1]),
                                  least(channel_distance[2], channel_distance[3]));
  end

  // second stage, the minimum over slots and channels
  always_comb begin
    pair_reserve[0] = least(pair_distance[0], pair_distance[1]);
    pair_reserve[1] = least(pair_distance[2], pair_distance[3]);
    slot_reserve_next = least(pair_reserve[0], pair_reserve[1]);
    channel_reserve = least(pair_reserve[0], channel_reserve_q);
    reserve_chips_next = least(channel_reserve, pair_reserve[1]);
  end

  // pending sf12 windows reserve the banks at once, so they bypass both stages
  always_comb begin
    slot_window_pending = 1'b0;
    for (int s = 0; s < 8; s++) begin
      slot_window_pending = slot_window_pending || (slot_active[s] && !slot_kill[s] && slot_sf[s] == 3'd7 && slot_pending[s]);
    end
    search_large_pending = 1'b0;
    for (int c = 0; c < 4; c++) begin
      search_large_pending = search_large_pending || search_valid[{2'(c), 3'd7}];
    end
  end

  assign slot_reserve = slot_window_pending ? 13'd0 : slot_reserve_q;
  assign reserve_chips = (slot_window_pending || search_large_pending) ? 13'd0 : reserve_chips_q;

  always_comb begin
    reserve_change = channel_restart != 4'd0 || channel_distance_next != channel_reserve_q;
    for (int p = 0; p < 4; p++) begin
      reserve_change = reserve_change || pair_distance_next[p] != pair_distance[p];
    end
  end

  // a restart changes the channel's distance a cycle later, when the unit gate may be closed, so it is
  // flagged as a change as well
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_hold <= 16'd0;
      for (int p = 0; p < 4; p++) begin
        pair_distance[p] <= 13'h1fff;
      end
      channel_reserve_q <= 13'h1fff;
      reserve_chips_q <= 13'h1fff;
      slot_reserve_q <= 13'h1fff;
      reserve_moved <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pair_distance_next[p] != pair_distance[p]) begin
          pair_distance[p] <= pair_distance_next[p];
        end
      end
      if (channel_distance_next != channel_reserve_q) begin
        channel_reserve_q <= channel_distance_next;
      end
      if (reserve_moved) begin
        reserve_chips_q <= reserve_chips_next;
        slot_reserve_q <= slot_reserve_next;
      end
      reserve_moved <= reserve_change;
      if (issue_launch) begin
        bank_hold <= issue_hold;
      end else if (flight_tail == flight_head) begin
        if (bank_hold != 16'd0) begin
          bank_hold <= 16'd0;
        end
      end else if (bank_hold != 16'd0) begin
        bank_hold <= bank_hold - 16'd1;
      end
    end
  end

  assign issue_take = best_valid && pass_count == PASS_LENGTH && issue_resources && best_reserve_ok && !dechirp_loading && (flight_tail - flight_head) != 3'd4 && !issue_conflict && !channel_off[best_channel];
  // first deadline test, on the chip count of the cycle before dechirp_job_start
  assign issue_count = count[best_channel];
  assign issue_age = issue_count[12:0] - best_start;
  assign issue_launch = issue_take && issue_age <= 13'd4096;
  assign issue_drop = issue_take && !issue_launch;
  assign issue_start_chip = {issue_count[23:13] - {10'd0, best_start > issue_count[12:0]}, best_start};
  assign issue_kind = best_index[5] ? (slot_data_phase[best_slot] ? KIND_DATA : KIND_SYNC) : KIND_SEARCH;
  assign issue_index = best_index[5] ? 10'(slot_generated[best_slot] - {8'd0, slot_count[best_slot]}) : 10'd0;
  assign issue_parity = best_index[5] ? 1'b0 : best_parity;
  assign issue_tag = {issue_kind, best_channel, best_sf, best_slot, issue_parity, 5'd0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dechirp_job_start <= 1'b0;
      dechirp_job_channel <= 2'd0;
      dechirp_job_sf_code <= 3'd0;
      dechirp_job_start_chip <= 24'd0;
      dechirp_job_down <= 1'b0;
      dechirp_job_pair <= 1'b0;
      dechirp_job_all_banks <= 1'b0;
      dechirp_job_tag <= 16'd0;
      next_pair <= 1'b0;
    end else begin
      dechirp_job_start <= issue_launch;
      if (issue_launch) begin
        dechirp_job_channel <= best_channel;
        dechirp_job_sf_code <= best_sf;
        dechirp_job_start_chip <= issue_start_chip;
        dechirp_job_down <= issue_kind == KIND_SYNC;
        dechirp_job_pair <= issue_large ? 1'b0 : next_pair;
        dechirp_job_all_banks <= issue_large;
        dechirp_job_tag <= issue_tag;
      end
      if (issue_launch && !issue_large) begin
        next_pair <= !next_pair;
      end
    end
  end

  // jobs in flight, in issue order
  logic [1:0]  flight_kind [4];
  logic [1:0]  flight_channel [4];
  logic [2:0]  flight_sf [4];
  logic [2:0]  flight_slot [4];
  logic        flight_parity [4];
  logic [9:0]  flight_index [4];
  logic [23:0] flight_start [4];
  logic        flight_pair [4];
  logic [31:0] flight_threshold [4];
  logic [9:0]  flight_payload [4];
  logic [41:0] issue_values;
  logic [3:0]  flight_discard;
  logic [3:0]  flight_late;
  logic [3:0]  flight_mark;
  logic [31:0] flight_suspend;
  logic        engine_ready;
  logic [1:0]  engine_entry;
  logic [1:0]  head_entry;

  // a job takes the values of its window's last chip, looked up by the window's end in the cycle after its
  // issue, and carries them to its result, which comes hundreds of cycles later at the least
  logic        issued_valid;
  logic [1:0]  issued_entry;
  logic [1:0]  issued_channel;
  logic [23:0] issued_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
      issued_entry <= 2'd0;
      issued_channel <= 2'd0;
      issued_end <= 24'd0;
    end else begin
      issued_valid <= issue_launch;
      if (issue_launch) begin
        issued_entry <= flight_tail[1:0];
        issued_channel <= best_channel;
        issued_end <= issue_start_chip + {11'd0, window_length(best_sf)};
      end
    end
  end

  assign issue_values = window_values(issued_channel, issued_end);

  assign engine_entry = flight_started[1:0];
  assign head_entry = flight_head[1:0];
  assign engine_ready = flight_started != flight_loaded && !engine_running && !engine_busy;

  // values of the window at the head, whose result the peak unit judges next
  logic [31:0] head_threshold;
  logic [9:0]  window_payload;

  assign head_threshold = flight_threshold[head_entry];
  assign window_payload = flight_payload[head_entry];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_threshold <= 32'd0;
    end else if (window_threshold != head_threshold) begin
      window_threshold <= head_threshold;
    end
  end

  // the peak unit takes the head's threshold, which holds only while results come in issue order
  head_result: assert property (@(posedge clock) disable iff (!reset_n)
    peak_valid |-> peak_tag == {flight_kind[head_entry], flight_channel[head_entry], flight_sf[head_entry],
                                flight_slot[head_entry], flight_parity[head_entry], 5'd0});

  always_comb begin
    flight_suspend = 32'd0;
    for (int e = 0; e < 4; e++) begin
      logic [4:0] pair;
      logic       used;
      pair = {flight_channel[e], flight_sf[e]};
      used = {1'b0, 2'(e) - flight_head[1:0]} < flight_tail - flight_head;
      flight_mark[e] = channel_off[flight_channel[e]] || (flight_kind[e] != KIND_SEARCH && slot_kill[flight_slot[e]]) || (flight_kind[e] == KIND_SEARCH && detect_allocate && detect_pair == pair);
      if (used && flight_kind[e] == KIND_SEARCH && (flight_discard[e] || flight_late[e] || flight_mark[e])) begin
        flight_suspend[pair] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int e = 0; e < 4; e++) begin
        flight_threshold[e] <= 32'd0;
        flight_payload[e] <= 10'd0;
      end
    end else if (issued_valid) begin
      flight_threshold[issued_entry] <= issue_values[41:10];
      flight_payload[issued_entry] <= issue_values[9:0];
    end
  end

  // second deadline test, in the cycle of the first read, which the chip memory serves before any write of that channel
  logic [1:0]  load_entry;
  logic [23:0] load_age;
  logic        load_late;

  assign load_entry = flight_loaded[1:0];
  assign load_age = count[flight_channel[load_entry]] - flight_start[load_entry];
  assign load_late = dechirp_first_read && load_age > 24'd4096;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flight_tail <= 3'd0;
      flight_loaded <= 3'd0;
      flight_started <= 3'd0;
      flight_head <= 3'd0;
      flight_discard <= 4'd0;
      flight_late <= 4'd0;
      for (int e = 0; e < 4; e++) begin
        flight_kind[e] <= KIND_SEARCH;
        flight_channel[e] <= 2'd0;
        flight_sf[e] <= 3'd0;
        flight_slot[e] <= 3'd0;
        flight_parity[e] <= 1'b0;
        flight_index[e] <= 10'd0;
        flight_start[e] <= 24'd0;
        flight_pair[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (issue_launch && flight_tail[1:0] == 2'(e)) begin
          flight_kind[e] <= issue_kind;
          flight_channel[e] <= best_channel;
          flight_sf[e] <= best_sf;
          flight_slot[e] <= best_slot;
          flight_parity[e] <= issue_parity;
          flight_index[e] <= issue_index;
          flight_start[e] <= issue_start_chip;
          flight_pair[e] <= issue_large ? 1'b0 : next_pair;
          flight_discard[e] <= 1'b0;
          flight_late[e] <= 1'b0;
        end else begin
          if (flight_mark[e]) begin
            flight_discard[e] <= 1'b1;
          end
          if (load_late && load_entry == 2'(e)) begin
            flight_late[e] <= 1'b1;
          end
        end
      end
      if (issue_launch) begin
        flight_tail <= flight_tail + 3'd1;
      end
      if (dechirp_load_done) begin
        flight_loaded <= flight_loaded + 3'd1;
      end
      if (engine_ready) begin
        flight_started <= flight_started + 3'd1;
      end
      if (peak_valid) begin
        flight_head <= flight_head + 3'd1;
      end
    end
  end

  // engine jobs and bank pairs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_job_start <= 1'b0;
      engine_job_sf_code <= 3'd0;
      engine_job_pair <= 1'b0;
      engine_job_all_banks <= 1'b0;
      engine_job_tag <= 16'd0;
      engine_running <= 1'b0;
      engine_active_pair <= 1'b0;
      engine_active_all <= 1'b0;
      pair_busy <= 2'b00;
    end else begin
      engine_job_start <= engine_ready;
      if (engine_ready) begin
        engine_job_sf_code <= flight_sf[engine_entry];
        engine_job_pair <= flight_pair[engine_entry];
        engine_job_all_banks <= flight_sf[engine_entry] == 3'd7;
        engine_job_tag <= {flight_kind[engine_entry], flight_channel[engine_entry], flight_sf[engine_entry], flight_slot[engine_entry], flight_parity[engine_entry], 5'd0};
        engine_active_pair <= flight_pair[engine_entry];
        engine_active_all <= flight_sf[engine_entry] == 3'd7;
      end
      if (engine_ready) begin
        engine_running <= 1'b1;
      end else if (engine_done) begin
        engine_running <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (issue_launch && (issue_large || next_pair == 1'(p))) begin
          pair_busy[p] <= 1'b1;
        end else if (engine_done && (engine_active_all || engine_active_pair == 1'(p))) begin
          pair_busy[p] <= 1'b0;
        end
      end
    end
  end

  // peak results
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_pending <= 1'b0;
      result_kind <= KIND_SEARCH;
      result_channel <= 2'd0;
      result_sf <= 3'd0;
      result_slot <= 3'd0;
      result_index <= 10'd0;
      result_first_end <= 24'd0;
      result_payload <= 10'd0;
      result_discard <= 1'b0;
      result_late <= 1'b0;
      result_bin <= 12'd0;
      result_magnitude <= 32'd0;
      result_preamble <= 1'b0;
    end else begin
      if (peak_valid) begin
        result_pending <= 1'b1;
        result_kind <= flight_kind[head_entry];
        result_channel <= flight_channel[head_entry];
        result_sf <= flight_sf[head_entry];
        result_slot <= flight_slot[head_entry];
        result_index <= flight_index[head_entry];
        result_first_end <= flight_start[head_entry] + (24'd48 << flight_sf[head_entry]);
        result_payload <= window_payload;
        result_discard <= flight_discard[head_entry] || flight_mark[head_entry];
        result_late <= flight_late[head_entry];
        result_bin <= peak_bin;
        result_magnitude <= peak_magnitude;
        result_preamble <= peak_preamble;
      end else if (sequence_state == SEQUENCE_RESULT) begin
        result_pending <= 1'b0;
      end
    end
  end

  // sequencer
  logic [7:0]  kill_ready;
  logic [7:0]  finish_ready;
  logic [4:0]  sequence_pair;
  logic [2:0]  sequence_next;
  logic [11:0] sequence_mask;
  logic [11:0] sequence_half;
  logic        sequence_owns_pair;
  logic        result_slot_live;
  logic        result_window;
  logic        result_sync;
  logic        result_data;
  logic        result_better;
  logic [3:0]  result_down_index;

  assign result_down_index = result_index[3:0] + 4'd1;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [10:0] total;
      total = slot_data_phase[s] ? slot_symbols[s] : SYNC_WINDOWS;
      kill_ready[s] = slot_active[s] && slot_kill[s];
      finish_ready[s] = slot_active[s] && !slot_kill[s] && slot_resolved[s] == total;
    end
  end

  assign sequence_pair = {sequence_channel, sequence_sf};
  assign sequence_mask = bin_mask(sequence_sf);
  assign sequence_half = sequence_down_index[0] ? 12'(half_length(sequence_sf)) : 12'd0;
  assign sequence_owns_pair = !slot_data_phase[sequence_slot] || slot_generated[sequence_slot] != slot_symbols[sequence_slot];

  assign result_slot_live = !result_discard && slot_active[sequence_slot] && !slot_kill[sequence_slot] && sequence_channel == result_channel && sequence_sf == result_sf;
  // a late sync or data window is resolved, but its result is not used
  assign result_window = sequence_state == SEQUENCE_RESULT && result_slot_live &&
                         (result_kind == KIND_SYNC && !slot_data_phase[sequence_slot] ||
                          result_kind == KIND_DATA && slot_data_phase[sequence_slot]);
  assign result_sync = result_window && result_kind == KIND_SYNC && !result_late;
  assign result_data = result_window && result_kind == KIND_DATA && !result_late;
  // the tone of sync window j is (bin + j N/2) mod N, which windows over the same down-chirp share within
  // a bin. A new run starts where the tone steps by more than a bin from the last result's; a window without
  // a result leaves the run as it is. The strongest window keeps the first window of its run, and its last
  // grows while the results after it stay in that run. Each window keeps its magnitude in four significant
  // bits, an exponent and the three bits below the leading one. The tone, its match, the comparison with
  // the strongest and the code are registered while the result waits for the sequencer
  logic [11:0] result_mask;
  logic [11:0] result_tone;
  logic [11:0] tone_step;
  logic [4:0]  result_top;
  logic [4:0]  result_exponent;
  logic [31:0] result_shifted;
  logic        sync_match;
  logic        sync_above;
  logic        sync_in_best;
  logic [11:0] sync_tone;
  logic [7:0]  sync_code;
  logic [3:0]  sync_run_index;

  assign result_mask = bin_mask(result_sf);
  assign result_tone = (result_bin + (result_down_index[0] ? 12'(half_length(result_sf)) : 12'd0)) & result_mask;
  assign tone_step = (result_tone - slot_run_tone[result_slot]) & result_mask;

  always_comb begin
    result_top = 5'd0;
    for (int b = 1; b < 32; b++) begin
      if (result_magnitude[b]) begin
        result_top = 5'(b);
      end
    end
  end

  assign result_exponent = result_top > 5'd3 ? result_top - 5'd3 : 5'd0;
  assign result_shifted = result_magnitude >> result_exponent;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_match <= 1'b0;
      sync_above <= 1'b0;
      sync_in_best <= 1'b0;
      sync_tone <= 12'd0;
      sync_code <= 8'd0;
    end else if (result_pending) begin
      sync_match <= slot_last_index[result_slot] != 4'd0 && (tone_step == 12'd0 || tone_step == 12'd1 || tone_step == result_mask);
      sync_above <= result_magnitude > slot_best_magnitude[result_slot];
      sync_in_best <= slot_run_index[result_slot] == slot_best_low[result_slot];
      sync_tone <= result_tone;
      sync_code <= {result_exponent, result_shifted[2:0]};
    end
  end

  // the first window of the run that the result joins or starts
  assign sync_run_index = sync_match ? slot_run_index[sequence_slot] : result_down_index;

  assign result_better = result_sync && sync_above;

  logic        sync_timeout;
  logic [1:0]  sync_wait;
  logic [11:0] sync_value;
  logic [11:0] sync_offset;
  logic [23:0] sync_position;
  logic [13:0] finish_difference;
  logic        finish_below_half;
  logic        finish_below_window;
  logic [11:0] offset_raw;
  logic [23:0] base_step;
  logic [23:0] first_step;
  logic [31:0] sequence_best;
  logic [31:0] sequence_floor;

  // the last sync window ends within 4096 chips of this point, so 14 bits of the distance are enough
  assign finish_difference = count[sequence_channel][13:0] - slot_next_end[sequence_slot][13:0];
  assign finish_below_half = (finish_difference & ~{1'b0, half_length(sequence_sf) - 13'd1}) == 14'd0;
  assign finish_below_window = (finish_difference & ~{1'b0, window_length(sequence_sf) - 13'd1}) == 14'd0;

  // placement of the down-chirps. With sigma the start of the strongest window j* past the last chirp
  // boundary (sync_value after SEQUENCE_DELTA), the first window p wholly inside the down-chirps is p_a or
  // p_a + 2, where p_a is j* - 2 if sigma < N/2 and j* - 1 otherwise. Over windows p_a - 1 to p_a + 4, one
  // a cycle, D adds a x - b X for each window with a result, where x is the window's magnitude in units of
  // the strongest's lowest kept bit, 0 outside the strongest's run, X that of the strongest, and a and b
  // the weights of the window's expected power share under the two placements (share). p is p_a + 2 when
  // D > 0, and w = p - 1. The first cycle of SEQUENCE_SCORE registers p_a, the step i and the strongest's
  // code; then each window is read, weighed, multiplied and added in four stages, a cycle each
  logic [4:0]  place_first;
  logic [2:0]  place_step;
  logic [4:0]  score_first;
  logic [2:0]  score_step;
  logic [7:0]  score_full;
  logic        score_started;
  logic [3:0]  score_count;
  logic [4:0]  score_window;
  logic [3:0]  score_index;
  logic        score_present;
  logic [7:0]  score_code;
  logic [7:0]  full_code;
  logic [4:0]  score_shift;
  logic [3:0]  score_aligned;
  logic        read_valid;
  logic [3:0]  read_x;
  logic [2:0]  read_r;
  logic        weigh_valid;
  logic [3:0]  weigh_x;
  logic [10:0] weigh_a;
  logic [9:0]  weigh_b;
  logic        term_valid;
  logic signed [14:0] term_a;
  logic signed [13:0] term_b;
  logic [17:0] score_total;
  logic [10:0] weight_a;
  logic [9:0]  weight_b;

  assign place_first = (sync_value & {1'b0, sequence_mask[11:1]}) != (sync_value & sequence_mask) ?
                       sequence_down_index - 5'd1 : sequence_down_index - 5'd2;
  assign place_step = 3'(sync_value >> ({1'b0, sequence_sf} + 4'd1));
  assign score_index = score_window[3:0] - 4'd1;
  assign score_present = !score_window[4] && score_window != 5'd0 && score_window <= 5'd10 &&
                         slot_window_valid[sequence_slot][score_index];
  assign score_code = slot_window_code[sequence_slot][score_index];
  assign full_code = slot_best_code[sequence_slot];
  assign score_shift = score_full[7:3] - score_code[7:3];
  assign score_aligned = score_shift > 5'd3 ? 4'd0 : 4'({1'b1, score_code[2:0]} >> score_shift[1:0]);

  // SYNC_SCALE (16) times the power share (v/32)^2, rounded
  function automatic logic [4:0] share(input logic [4:0] v);
    logic [10:0] square;
    square = 11'(v) * 11'(v) + 11'd32;
    return square[10:6];
  endfunction

  // the weights of window p_a - 1 + r: a = 32 (second - first), b = second^2 - first^2 of its shares
  // with p at p_a (first) and at p_a + 2 (second), for p_a starting (2i + 1)/32 of a symbol past a boundary
  always_comb begin
    logic [4:0] rise;
    logic [4:0] fall;
    logic [4:0] low;
    logic [4:0] early;
    logic [4:0] first;
    logic [4:0] second;
    rise = share({score_step, 1'b0} + 5'd17);
    fall = share(5'd31 - {score_step, 1'b0});
    low = share(5'd15 - {score_step, 1'b0});
    early = share({1'b0, score_step, 1'b1});
    case (read_r)
      3'd0: begin first = rise; second = 5'd0; end
      3'd1: begin first = 5'd16; second = early; end
      3'd2: begin first = 5'd16; second = rise; end
      3'd3: begin first = fall; second = 5'd16; end
      3'd4: begin first = low; second = 5'd16; end
      default: begin first = 5'd0; second = fall; end
    endcase
    weight_a = {second, 5'd0} - {first, 5'd0};
    weight_b = 10'(second) * 10'(second) - 10'(first) * 10'(first);
  end

  assign offset_raw = {1'b0, sync_value[11:1]};
  assign base_step = ({{19{sequence_down_index[4]}}, sequence_down_index} - 24'd9) << ({1'b0, sequence_sf} + 4'd4);
  // the down-chirps start on the first symbol boundary at or after the start of window w
  assign first_step = sync_value != 12'd0 ? {11'd0, window_length(sequence_sf) - {1'b0, sync_value}} : 24'd0;

  always_comb begin
    if (result_pending) begin
      sequence_next = result_slot;
    end else if (|kill_ready) begin
      sequence_next = lowest_set(kill_ready);
    end else begin
      sequence_next = lowest_set(finish_ready);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sequence_state <= SEQUENCE_IDLE;
      sequence_slot <= 3'd0;
      sequence_channel <= 2'd0;
      sequence_sf <= 3'd0;
      sequence_down_index <= 5'd0;
      sequence_best <= 32'd0;
      sequence_floor <= 32'd0;
      score_first <= 5'd0;
      score_step <= 3'd0;
      score_full <= 8'd0;
      score_started <= 1'b0;
      score_count <= 4'd0;
      score_window <= 5'd0;
      read_valid <= 1'b0;
      read_x <= 4'd0;
      read_r <= 3'd0;
      weigh_valid <= 1'b0;
      weigh_x <= 4'd0;
      weigh_a <= 11'd0;
      weigh_b <= 10'd0;
      term_valid <= 1'b0;
      term_a <= 15'sd0;
      term_b <= 14'sd0;
      score_total <= 18'd0;
      sync_timeout <= 1'b0;
      sync_wait <= 2'd0;
      sync_value <= 12'd0;
      sync_offset <= 12'd0;
      sync_position <= 24'd0;
    end else begin
      case (sequence_state)
        SEQUENCE_IDLE: begin
          sequence_slot <= sequence_next;
          sequence_channel <= slot_channel[sequence_next];
          sequence_sf <= slot_sf[sequence_next];
          sequence_down_index <= {1'b0, slot_down_index[sequence_next]};
          if (result_pending) begin
            sequence_state <= SEQUENCE_RESULT;
          end else if (|kill_ready) begin
            sequence_state <= SEQUENCE_KILL;
          end else if (|finish_ready) begin
            sequence_state <= SEQUENCE_FINISH;
            // the finish compares these from registers, a cycle after they are chosen
            sequence_best <= slot_best_magnitude[sequence_next];
            sequence_floor <= slot_floor[sequence_next];
          end
        end
        SEQUENCE_FINISH: begin
          if (slot_data_phase[sequence_slot]) begin
            sequence_state <= SEQUENCE_IDLE;
          end else begin
            sequence_state <= SEQUENCE_OFFSET;
            sync_timeout <= sequence_best == 32'd0 || sequence_best < sequence_floor;
            if (finish_difference[13]) begin
              sync_wait <= 2'd3;
            end else if (finish_below_half) begin
              sync_wait <= 2'd2;
            end else if (finish_below_window) begin
              sync_wait <= 2'd1;
            end else begin
              sync_wait <= 2'd0;
            end
            sync_value <= (slot_offset[sequence_slot] + slot_best_tone[sequence_slot]) & sequence_mask;
            sync_position <= slot_next_end[sequence_slot];
          end
        end
        SEQUENCE_OFFSET: begin
          if (sync_timeout) begin
            sequence_state <= SEQUENCE_IDLE;
          end else begin
            sequence_state <= SEQUENCE_DELTA;
            if (offset_raw >= 12'(half_length(sequence_sf) >> 1)) begin
              sync_offset <= offset_raw - 12'(half_length(sequence_sf));
            end else begin
              sync_offset <= offset_raw;
            end
          end
        end
        // sigma of the strongest window, then the placement
        SEQUENCE_DELTA: begin
          sequence_state <= SEQUENCE_SCORE;
          sync_value <= (slot_offset[sequence_slot] - sync_offset + sequence_half) & sequence_mask;
          score_started <= 1'b0;
        end
        // reads at counts 0 to 5, and the last term is added at count 8
        SEQUENCE_SCORE: begin
          if (!score_started) begin
            score_started <= 1'b1;
            score_first <= place_first;
            score_step <= place_step;
            score_full <= full_code;
            score_window <= place_first - 5'd1;
            score_count <= 4'd0;
            read_valid <= 1'b0;
            weigh_valid <= 1'b0;
            term_valid <= 1'b0;
            score_total <= 18'd0;
          end else begin
            read_valid <= score_count < 4'd6 && score_present;
            read_x <= score_window >= {1'b0, slot_best_low[sequence_slot]} &&
                      score_window <= {1'b0, slot_best_high[sequence_slot]} ? score_aligned : 4'd0;
            read_r <= score_count[2:0];
            weigh_valid <= read_valid;
            weigh_x <= read_x;
            weigh_a <= weight_a;
            weigh_b <= weight_b;
            term_valid <= weigh_valid;
            term_a <= $signed(weigh_a) * $signed({1'b0, weigh_x});
            term_b <= $signed(weigh_b) * $signed({1'b0, 1'b1, score_full[2:0]});
            if (term_valid) begin
              score_total <= score_total + {{3{term_a[14]}}, term_a} - {{4{term_b[13]}}, term_b};
            end
            score_count <= score_count + 4'd1;
            score_window <= score_window + 5'd1;
            if (score_count == 4'd8) begin
              sequence_state <= SEQUENCE_PLACE;
            end
          end
        end
        // w is the window before p; it starts in the second half of its symbol
        SEQUENCE_PLACE: begin
          sequence_state <= SEQUENCE_BASE;
          sequence_down_index <= !score_total[17] && score_total != 18'd0 ? score_first + 5'd1 : score_first - 5'd1;
          sync_value <= sync_value | 12'(half_length(sequence_sf));
        end
        SEQUENCE_BASE: begin
          sequence_state <= SEQUENCE_FIRST;
          sync_position <= sync_position + base_step;
        end
        SEQUENCE_FIRST: begin
          sequence_state <= SEQUENCE_START_HEADER;
          sync_position <= sync_position + first_step;
        end
        SEQUENCE_START_HEADER: begin
          sequence_state <= SEQUENCE_START_TIMING;
        end
        default: begin
          sequence_state <= SEQUENCE_IDLE;
        end
      endcase
    end
  end

  // slot writes decided by the sequencer
  logic [7:0]  slot_free;
  logic [7:0]  slot_enter_data;
  logic [7:0]  slot_first_end;
  logic [7:0]  slot_consume;
  logic [7:0]  slot_drop;
  logic [7:0]  slot_release_set;
  logic [1:0]  slot_resolve [8];
  logic [1:0]  slot_resolve_late [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_allocate[s] = detect_allocate && allocate_slot == 3'(s);
      sequence_touch[s] = sequence_slot == 3'(s) && sequence_state != SEQUENCE_IDLE && sequence_state != SEQUENCE_RESULT;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic here;
      here = sequence_slot == 3'(s);
      slot_free[s] = here && ((sequence_state == SEQUENCE_KILL) || (sequence_state == SEQUENCE_FINISH && slot_data_phase[s]) || (sequence_state == SEQUENCE_OFFSET && sync_timeout));
      slot_enter_data[s] = here && sequence_state == SEQUENCE_START_TIMING;
      slot_first_end[s] = here && sequence_state == SEQUENCE_START_HEADER;
      slot_drop[s] = (check_drop && check_index == {3'b100, 3'(s)}) || (issue_drop && best_index == {3'b100, 3'(s)});
      slot_consume[s] = slot_drop[s] || (issue_launch && best_index == {3'b100, 3'(s)});
      slot_release_set[s] = release_request && release_slot == 3'(s);
      slot_resolve[s] = 2'd0;
      if (sweep_act && sweep_target == 3'(s)) begin
        slot_resolve[s] = {1'b0, sweep_drop_new};
      end else if (slot_drop[s]) begin
        slot_resolve[s] = 2'd1;
      end
      if (result_window && here) begin
        slot_resolve[s] = slot_resolve[s] + 2'd1;
      end
    end
  end

  logic [10:0] allocate_symbols;
  logic [23:0] data_next_end;

  logic        resolve_change;

  always_comb begin
    resolve_change = 1'b0;
    for (int s = 0; s < 8; s++) begin
      resolve_change = resolve_change || slot_resolve[s] != 2'd0 || slot_resolve_late[s] != 2'd0;
    end
  end

  assign allocate_symbols = (result_payload == 10'd0) ? 11'd1024 : {1'b0, result_payload};
  assign data_next_end = sync_position + {11'd0, window_length(sequence_sf)};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_data_phase <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        slot_resolve_late[s] <= 2'd0;
        slot_channel[s] <= 2'd0;
        slot_sf[s] <= 3'd0;
        slot_last_index[s] <= 4'd0;
        slot_run_index[s] <= 4'd0;
        slot_run_tone[s] <= 12'd0;
        slot_window_valid[s] <= 10'd0;
        for (int k = 0; k < 10; k++) begin
          slot_window_code[s][k] <= 8'd0;
        end
        slot_best_magnitude[s] <= 32'd0;
        slot_best_tone[s] <= 12'd0;
        slot_best_code[s] <= 8'd0;
        slot_down_index[s] <= 4'd0;
        slot_best_low[s] <= 4'd0;
        slot_best_high[s] <= 4'd0;
        slot_floor[s] <= 32'd0;
        slot_offset[s] <= 12'd0;
        slot_symbols[s] <= 11'd0;
        slot_generated[s] <= 11'd0;
        slot_resolved[s] <= 11'd0;
        slot_next_end[s] <= 24'd0;
      end
    end else begin
      if (resolve_change) begin
        for (int s = 0; s < 8; s++) begin
          slot_resolve_late[s] <= slot_resolve[s];
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (slot_allocate[s]) begin
          slot_data_phase[s] <= 1'b0;
          slot_channel[s] <= result_channel;
          slot_sf[s] <= result_sf;
          slot_offset[s] <= result_bin;
          slot_last_index[s] <= 4'd0;
          slot_run_index[s] <= 4'd0;
          slot_window_valid[s] <= 10'd0;
          slot_best_magnitude[s] <= 32'd0;
          slot_down_index[s] <= 4'd0;
          slot_best_low[s] <= 4'd0;
          slot_best_high[s] <= 4'd0;
          slot_symbols[s] <= allocate_symbols;
          slot_generated[s] <= 11'd0;
          slot_resolved[s] <= 11'd0;
          slot_next_end[s] <= result_first_end;
        end else begin
          if (result_sync && sequence_slot == 3'(s)) begin
            slot_last_index[s] <= result_down_index;
            slot_run_tone[s] <= sync_tone;
            slot_run_index[s] <= sync_run_index;
            for (int k = 0; k < 10; k++) begin
              if (result_down_index == 4'(k + 1)) begin
                slot_window_valid[s][k] <= 1'b1;
                slot_window_code[s][k] <= sync_code;
              end
            end
            if (!sync_above && sync_match && sync_in_best) begin
              slot_best_high[s] <= result_down_index;
            end
          end
          if (result_better && sequence_slot == 3'(s)) begin
            slot_best_magnitude[s] <= result_magnitude;
            slot_best_tone[s] <= sync_tone;
            slot_best_code[s] <= sync_code;
            slot_down_index[s] <= result_down_index;
            slot_best_low[s] <= sync_run_index;
            slot_best_high[s] <= result_down_index;
          end
          // the tenth sync window's floor, looked up by its end in the cycle after the window is generated
          if (floor_valid && floor_slot == 3'(s)) begin
            slot_floor[s] <= floor_values[41:10];
          end

          if (sweep_act && sweep_target == 3'(s)) begin
            slot_generated[s] <= sweep_generated;
            slot_next_end[s] <= sweep_next_end;
          end

          // resolve counts are added a cycle late to keep the scan off this adder
          if (slot_resolve_late[s] != 2'd0) begin
            slot_resolved[s] <= slot_resolved[s] + {9'd0, slot_resolve_late[s]};
          end

          if (slot_first_end[s]) begin
            slot_next_end[s] <= data_next_end;
          end

          if (slot_enter_data[s]) begin
            slot_data_phase[s] <= 1'b1;
            slot_offset[s] <= sync_offset;
            slot_generated[s] <= 11'd0;
            slot_resolved[s] <= 11'd0;
          end

        end
      end
    end
  end

  // the states and pending counts of the eight slots are loaded together, and only when one of them changes,
  // so that synthesis gates them as one group
  logic [7:0]  slot_active_next;
  logic [7:0]  slot_kill_next;
  logic [7:0]  slot_released_next;
  logic [2:0]  slot_count_next [8];
  logic        slot_state_change;
  logic        slot_state_load;
  logic        slot_channel_off;

  always_comb begin
    slot_channel_off = 1'b0;
    for (int s = 0; s < 8; s++) begin
      slot_channel_off = slot_channel_off || (slot_active[s] && !slot_kill[s] && channel_off[slot_channel[s]]);
    end
  end

  assign slot_state_load = sequence_state != SEQUENCE_IDLE || sweep_stage_valid || release_request || slot_channel_off ||
                           (check_valid && check_expired && check_index[5]) || (best_valid && pass_count == PASS_LENGTH && best_index[5]);

  slot_load_covers: assert property (@(posedge clock) disable iff (!reset_n) slot_state_change |-> slot_state_load);

  always_comb begin
    slot_state_change = 1'b0;
    for (int s = 0; s < 8; s++) begin
      slot_active_next[s] = slot_active[s];
      slot_kill_next[s] = slot_kill[s];
      slot_released_next[s] = slot_released[s];
      slot_count_next[s] = slot_count[s];
      if (slot_allocate[s]) begin
        slot_active_next[s] = 1'b1;
        slot_kill_next[s] = 1'b0;
        slot_released_next[s] = 1'b0;
        slot_count_next[s] = 3'd0;
      end else begin
        if (sweep_act && sweep_target == 3'(s)) begin
          if (!sweep_drop_new) begin
            slot_count_next[s] = slot_count[s] + 3'd1;
          end
        end else if (slot_consume[s]) begin
          slot_count_next[s] = slot_count[s] - 3'd1;
        end
        if (slot_free[s]) begin
          slot_active_next[s] = 1'b0;
          slot_kill_next[s] = 1'b0;
          slot_count_next[s] = 3'd0;
        end else if (slot_active[s] && !slot_kill[s]) begin
          if (channel_off[slot_channel[s]]) begin
            slot_kill_next[s] = 1'b1;
            slot_released_next[s] = 1'b0;
          end else if (slot_release_set[s]) begin
            slot_kill_next[s] = 1'b1;
            slot_released_next[s] = 1'b1;
          end
        end
      end
      slot_state_change = slot_state_change ||
        {slot_active_next[s], slot_kill_next[s], slot_released_next[s], slot_count_next[s]} !=
        {slot_active[s], slot_kill[s], slot_released[s], slot_count[s]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_active <= 8'd0;
      slot_kill <= 8'd0;
      slot_released <= 8'd0;
      for (int s = 0; s < 8; s++) begin
        slot_count[s] <= 3'd0;
      end
    end else if (slot_state_load) begin
      slot_active <= slot_active_next;
      slot_kill <= slot_kill_next;
      slot_released <= slot_released_next;
      for (int s = 0; s < 8; s++) begin
        slot_count[s] <= slot_count_next[s];
      end
    end
  end

  // search entries
  logic check_search_drop;
  logic issue_search_take;

  assign check_search_drop = check_drop && !check_index[5];
  assign issue_search_take = issue_take && !best_index[5];

  // the counts and suspensions of a channel's eight entries are loaded together, so that synthesis gates each
  // channel's group. The group's enable covers every event that can change one of its rows and is taken from
  // registered state, since a gate's enable must settle early; the assertion below checks that it does cover
  logic [2:0]  search_count_next [32];
  logic [31:0] pair_hold_next;
  logic [1:0]  pair_wait_next [32];
  logic [3:0]  channel_entries_change;
  logic [3:0]  channel_entries_load;
  logic [3:0]  channel_entries_held;

  // an eighth window drops the oldest, which the latest grid point then leaves behind
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic create;
      logic take;
      create = grid_channel == 2'(p / 8) && create_search[p % 8];
      take = (check_search_drop && check_index[4:0] == 5'(p)) || (issue_search_take && best_index[4:0] == 5'(p));
      search_count_next[p] = search_count[p];
      if (channel_off[p / 8] || (detect_allocate && detect_pair == 5'(p))) begin
        search_count_next[p] = 3'd0;
      end else if (grid_channel == 2'(p / 8) && flush_search[p % 8]) begin
        search_count_next[p] = 3'd0;
      end else if (create) begin
        if (!create_full[p % 8]) begin
          search_count_next[p] = search_count[p] + 3'd1;
        end
      end else if (take) begin
        search_count_next[p] = search_count[p] - 3'd1;
      end
    end
  end

  // pair suspension
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      pair_hold_next[p] = pair_hold[p];
      pair_wait_next[p] = pair_wait[p];
      if (channel_off[p / 8]) begin
        pair_hold_next[p] = 1'b0;
        pair_wait_next[p] = 2'd0;
      end else if (detect_allocate && detect_pair == 5'(p)) begin
        pair_hold_next[p] = 1'b1;
        pair_wait_next[p] = 2'd0;
      end else if (sequence_pair == 5'(p) && ((sequence_state == SEQUENCE_KILL && sequence_owns_pair) || (sequence_state == SEQUENCE_OFFSET && sync_timeout))) begin
        pair_hold_next[p] = sequence_state == SEQUENCE_OFFSET && sync_wait != 2'd0;
        pair_wait_next[p] = (sequence_state == SEQUENCE_OFFSET) ? sync_wait : 2'd0;
      end else if (sweep_last && {slot_channel[sweep_target], slot_sf[sweep_target]} == 5'(p)) begin
        pair_hold_next[p] = 1'b0;
      end else if (grid_channel == 2'(p / 8) && holdoff_step[p % 8]) begin
        pair_wait_next[p] = pair_wait[p] - 2'd1;
        if (holdoff_end[p % 8]) begin
          pair_hold_next[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_entries_change[c] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        channel_entries_change[c] = channel_entries_change[c] ||
          {search_count_next[8 * c + e], pair_hold_next[8 * c + e], pair_wait_next[8 * c + e]} !=
          {search_count[8 * c + e], pair_hold[8 * c + e], pair_wait[8 * c + e]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_entries_held[c] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        channel_entries_held[c] = channel_entries_held[c] || search_count[8 * c + e] != 3'd0 || pair_hold[8 * c + e] ||
                                  pair_wait[8 * c + e] != 2'd0;
      end
      channel_entries_load[c] = (channel_off[c] && channel_entries_held[c]) ||
                                (grid_valid && grid_channel == 2'(c)) ||
                                (sequence_state == SEQUENCE_RESULT && result_channel == 2'(c)) ||
                                ((sequence_state == SEQUENCE_KILL || sequence_state == SEQUENCE_OFFSET) && sequence_channel == 2'(c)) ||
                                (sweep_stage_valid && slot_channel[sweep_stage_slot] == 2'(c)) ||
                                (check_valid && check_expired && check_index[5:3] == {1'b0, 2'(c)}) ||
                                (best_valid && pass_count == PASS_LENGTH && best_index[5:3] == {1'b0, 2'(c)});
    end
  end

  entries_load_covers: assert property (@(posedge clock) disable iff (!reset_n)
    (channel_entries_change & ~channel_entries_load) == 4'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        last_grid[c] <= 9'd0;
      end
      for (int p = 0; p < 32; p++) begin
        search_count[p] <= 3'd0;
        pair_wait[p] <= 2'd0;
      end
      pair_hold <= 32'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (grid_valid && grid_channel == 2'(c)) begin
          last_grid[c] <= grid_count;
        end
        if (channel_entries_load[c]) begin
          for (int e = 0; e < 8; e++) begin
            search_count[8 * c + e] <= search_count_next[8 * c + e];
            pair_hold[8 * c + e] <= pair_hold_next[8 * c + e];
            pair_wait[8 * c + e] <= pair_wait_next[8 * c + e];
          end
        end
      end
    end
  end

  logic [31:0] suspend_next;

  assign suspend_next = pair_hold | flight_suspend;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_suspend <= 32'd0;
    end else if (search_suspend != suspend_next) begin
      search_suspend <= suspend_next;
    end
  end

  // output words
  logic        push_valid;
  logic        push_pair;
  logic        queue_split;
  logic [32:0] push_word;
  logic [7:0]  word_route;
  logic [7:0]  result_route;
  logic [11:0] symbol_value;

  assign word_route = {sequence_channel, sequence_sf, sequence_slot};
  assign result_route = {result_channel, result_sf, result_slot};
  assign symbol_value = (result_bin - slot_offset[sequence_slot]) & bin_mask(result_sf);

  always_comb begin
    push_valid = 1'b1;
    push_pair = 1'b0;
    if (result_data) begin
      push_word = {1'b1, 4'h6, result_route, result_index[7:0], symbol_value};
    end else if (sequence_state == SEQUENCE_KILL) begin
      push_valid = slot_data_phase[sequence_slot];
      push_word = {1'b1, 4'h7, word_route, slot_released[sequence_slot] ? 2'd1 : 2'd2, 18'd0};
    end else if (sequence_state == SEQUENCE_FINISH) begin
      push_valid = slot_data_phase[sequence_slot];
      push_word = {1'b1, 4'h7, word_route, 2'd0, 18'd0};
    end else if (sequence_state == SEQUENCE_START_HEADER) begin
      push_pair = 1'b1;
      push_word = {1'b0, 4'h5, word_route, 20'd0};
    end else if (sequence_state == SEQUENCE_START_TIMING) begin
      push_valid = queue_split;
      push_word = {1'b1, sync_offset, sync_position[19:0]};
    end else begin
      push_valid = 1'b0;
      push_word = {1'b1, 4'h7, word_route, 2'd0, 18'd0};
    end
  end

  logic [32:0] queue_word [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic        queue_accept;
  logic        queue_lose;
  logic [3:0]  queue_room;

  // the first start word stays hidden until its second word is written, so a packet is never seen in part
  assign queue_room = 4'd8 - queue_count;
  assign queue_pop = word_valid && word_ready;
  assign queue_accept = push_valid && (push_pair ? queue_room >= 4'd2 : queue_room != 4'd0);
  assign queue_lose = push_valid && !queue_accept;
  assign word_valid = queue_count > {3'd0, queue_split};
  assign word_next = push_valid || queue_count != 4'd0;
  assign word_data = queue_word[queue_head][31:0];
  assign word_last = queue_word[queue_head][32];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      queue_split <= 1'b0;
      for (int q = 0; q < 8; q++) begin
        queue_word[q] <= 33'd0;
      end
    end else begin
      if (queue_accept) begin
        queue_word[queue_tail] <= push_word;
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (queue_accept != queue_pop) begin
        queue_count <= queue_accept ? queue_count + 4'd1 : queue_count - 4'd1;
      end
      if (push_pair) begin
        queue_split <= queue_accept;
      end else if (sequence_state == SEQUENCE_START_TIMING) begin
        queue_split <= 1'b0;
      end
    end
  end

  // status
  logic [11:0] missed_events;
  logic [6:0]  missed_increment;
  logic [6:0]  missed_now;
  logic [5:0]  missed_gap;
  logic [1:0]  lost_increment;
  logic [11:0] missed_sources;

  assign missed_sources = {replace_search, sweep_drop_new, check_drop, issue_drop, load_late};

  always_comb begin
    missed_now = {1'b0, missed_gap};
    for (int i = 0; i < 12; i++) begin
      missed_now = missed_now + {6'd0, missed_events[i]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      missed_events <= 12'd0;
      missed_gap <= 6'd0;
      missed_increment <= 7'd0;
      lost_increment <= 2'd0;
      missed_windows <= 32'd0;
      slot_overflows <= 32'd0;
      sync_timeouts <= 32'd0;
      detections <= 32'd0;
      transforms <= 32'd0;
      lost_words <= 32'd0;
    end else begin
      // loaded in every cycle: with no source and nothing counted they load the zeros that they hold, and a
      // load enable would be the OR of every miss source, too late in the cycle for a clock gate's enable
      missed_events <= missed_sources;
      missed_gap <= gap_windows;
      missed_increment <= missed_now;
      if (missed_increment != 7'd0) begin
        missed_windows <= saturating_add(missed_windows, missed_increment);
      end
      if (detect && !slot_free_any) begin
        slot_overflows <= saturating_increment(slot_overflows);
      end
      if (sequence_state == SEQUENCE_OFFSET && sync_timeout) begin
        sync_timeouts <= saturating_increment(sync_timeouts);
      end
      if (detect) begin
        detections <= saturating_increment(detections);
      end
      if (engine_done) begin
        transforms <= saturating_increment(transforms);
      end
      if (queue_lose || lost_increment != 2'd0) begin
        lost_increment <= queue_lose ? {push_pair, !push_pair} : 2'd0;
      end
      if (lost_increment != 2'd0) begin
        lost_words <= saturating_add(lost_words, {5'd0, lost_increment});
      end
    end
  end

  assign slot_busy = slot_active;

  // work for the next cycle, which keeps the unit gate open
  logic resolve_waiting;

  always_comb begin
    resolve_waiting = 1'b0;
    for (int s = 0; s < 8; s++) begin
      resolve_waiting = resolve_waiting || slot_resolve_late[s] != 2'd0;
    end
  end

  assign busy = grid_valid || search_valid != 32'd0 || slot_active != 8'd0 || sweep_stage_valid ||
                slot_hint_valid || search_hint_valid || check_valid || best_valid || pass_count != PASS_LENGTH ||
                flight_tail != flight_head || dechirp_job_start || engine_job_start || engine_running ||
                pair_busy != 2'b00 || result_pending || sequence_state != SEQUENCE_IDLE || queue_count != 4'd0 ||
                queue_split || resolve_waiting || missed_events != 12'd0 || missed_gap != 6'd0 || missed_increment != 7'd0 ||
                lost_increment != 2'd0 || search_suspend != suspend_next || reserve_moved;

endmodule
