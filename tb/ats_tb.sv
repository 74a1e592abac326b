// ============================================================================
// ats_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns / 1ps

module ats_tb;
  import ats_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================
  localparam int VECTOR_DEPTH   = 1 << 18;
  localparam int HISTORY        = 1 << 16;
  localparam int RESET_MIN      = 4;
  localparam int RAMP_DELAY     = 2;
  localparam int LATENCY_MIN    = 5;
  localparam int LATENCY_MAX    = 6;
  localparam int STALL_WINDOW   = 16;
  localparam int FILL_WINDOW    = 24;
  localparam int DRAIN_TIMEOUT  = 20000;
  localparam int IDLE_CYCLES    = 32;
  localparam int TRIM           = 32;
  localparam int MIN_WINDOW     = 64;
  localparam int PROBE_RECORDS  = 256;
  localparam int PROBES         = 16;
  localparam int PROBE_LEAD     = 150;

  // Once a word has returned its credit, its frame sits in the heap within
  // SETTLE cycles: six partition stages, eight queued inserts at two cycles
  // each, and the top's registers on either side, with margin.
  localparam int SETTLE         = 48;

  // Admission in the occupancy run. A word's check (E4) falls CHECK_LAG
  // cycles after it is sent on a free link, and its discard shows DISCARD_LAG
  // cycles after that. Every release of that run comes in a cycle without a
  // root operation, so its removal follows at once and the partition counts
  // it EXTRACT_LAG cycles after the frame first shows on relN.
  localparam int CHECK_LAG      = 7;
  localparam int DISCARD_LAG    = 3;
  localparam int EXTRACT_LAG    = 1;

  // Record codes
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_WORD         = 8'h01;
  localparam logic [7:0] OP_TOD          = 8'h02;
  localparam logic [7:0] OP_WAIT         = 8'h03;
  localparam logic [7:0] OP_DRAIN        = 8'h04;
  localparam logic [7:0] OP_READY        = 8'h05;
  localparam logic [7:0] OP_RESET        = 8'h06;
  localparam logic [7:0] OP_SHIFT        = 8'h07;

  localparam logic [1:0] EXPECT_NONE     = 2'd0;
  localparam logic [1:0] EXPECT_INSERT   = 2'd1;
  localparam logic [1:0] EXPECT_DISCARD  = 2'd2;
  localparam logic [1:0] EXPECT_RESPONSE = 2'd3;

  typedef enum int {
    S_FETCH,
    S_SEND,
    S_WAIT,
    S_DRAIN,
    S_RESET,
    S_RELEASE,
    S_NO_CREDIT,
    S_SHIFT,
    S_END_DRAIN,
    S_END_READS,
    S_END_IDLE
  } state_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                    clk;
  logic                    rst_n;
  logic [TIME_W-1:0]       tod;
  logic                    ing_valid;
  logic [WORD_W-1:0]       ing_data;
  logic                    ing_credit;
  logic [PORTS-1:0]        rel_valid;
  logic [HANDLE_W-1:0]     rel_handle [PORTS];
  logic [LENGTH_W-1:0]     rel_length [PORTS];
  logic [PORTS-1:0]        rel_ready;
  logic                    dsc_valid;
  logic [HANDLE_W-1:0]     dsc_handle;
  logic                    rsp_valid;
  logic [31:0]             rsp_data;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  ats_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tod         (tod),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_credit  (ing_credit),
    .rel0_valid  (rel_valid[0]),
    .rel0_handle (rel_handle[0]),
    .rel0_length (rel_length[0]),
    .rel0_ready  (rel_ready[0]),
    .rel1_valid  (rel_valid[1]),
    .rel1_handle (rel_handle[1]),
    .rel1_length (rel_length[1]),
    .rel1_ready  (rel_ready[1]),
    .rel2_valid  (rel_valid[2]),
    .rel2_handle (rel_handle[2]),
    .rel2_length (rel_length[2]),
    .rel2_ready  (rel_ready[2]),
    .rel3_valid  (rel_valid[3]),
    .rel3_handle (rel_handle[3]),
    .rel3_length (rel_length[3]),
    .rel3_ready  (rel_ready[3]),
    .dsc_valid   (dsc_valid),
    .dsc_handle  (dsc_handle),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================
  string               test_name;
  string               vector_file;
  int                  seed;
  int                  random_state;
  longint              watchdog;
  int                  max_errors;
  int                  errors;
  bit                  trace;

  // Vectors
  logic [127:0]        vectors [VECTOR_DEPTH];
  int                  record_count;
  int                  pc;
  state_t              state;
  bit                  handle_used [1 << HANDLE_W];
  bit                  probed;
  int                  probe_end;

  // Time, ready and op counters
  longint              edge_count;
  logic [31:0]         tod_history [HISTORY];
  logic [31:0]         tod_step;
  logic [3:0]          ready_level;
  logic [3:0]          ready_random;
  int                  ready_chance;
  int                  wait_left;
  int                  reset_length;
  int                  reset_left;
  int                  shift_left;
  int                  idle_left;
  longint              last_progress;

  // Latest reset: first edge with rst_n at 0, first edge with it at 1
  // again, and the first edge whose outputs are judged
  longint              reset_start;
  longint              reset_release;
  longint              monitor_from;
  bit                  reset_open;

  // Link credits
  int                  credits;
  bit                  credit_pulse;
  int                  accepted [$];
  longint              last_credit;
  int                  dropped_expected;
  int                  injections;
  longint              last_injection;

  // Frames, indexed by the record that sent them
  logic [TIME_W-1:0]   frame_due    [];
  logic [HANDLE_W-1:0] frame_handle [];
  logic [LENGTH_W-1:0] frame_length [];
  bit                  frame_expect [];
  longint              frame_send   [];
  longint              frame_credit [];

  // Release channels
  int                  waiting        [PORTS][$];
  int                  showing        [PORTS];
  bit                  holding        [PORTS];
  logic [HANDLE_W-1:0] held_handle    [PORTS];
  logic [LENGTH_W-1:0] held_length    [PORTS];
  longint              last_appear    [PORTS];
  longint              last_transfer  [PORTS];
  longint              last_ready_low [PORTS];
  int                  low_run        [PORTS];
  int                  burst_left     [PORTS];
  int                  releases_pending;

  // Discards and responses
  int                  discard_expect [logic [HANDLE_W-1:0]];
  int                  discards_pending;
  int                  discards_seen;
  logic [31:0]         response_data   [$];
  bit                  response_check  [$];
  int                  response_record [$];
  longint              response_sent   [$];
  int                  response_latency;
  bit                  sent_idle;

  // Admission checks and extracts still to be counted
  bit                  admission_watch;
  int                  admission_record [$];
  longint              admission_check  [$];
  longint              extract_counted  [PORTS][$];
  int                  port_held        [PORTS];
  int                  stat_judged;
  int                  stat_met;

  // Words the bench adds behind the vectors
  logic [WORD_W-1:0]   bench_word  [$];
  logic [31:0]         bench_data  [$];
  bit                  bench_check [$];

  // Statistics
  int                  stat_words;
  int                  stat_releases;
  int                  stat_unmarked;
  int                  stat_discards;
  int                  stat_responses;
  int                  stat_resets;
  int                  latency_count [LATENCY_MAX + 1];
  int                  latency_long;
  int                  latency_worst;
  int                  latency_measured;

  // Throughput records
  longint              insert_edges  [PORTS][$];
  longint              extract_edges [PORTS][$];
  longint              busy_start;
  longint              busy_sends [$];
  longint              best_busy_start;
  longint              best_busy_end;
  longint              best_busy_sends [$];

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic bit time_reached(logic [31:0] now, logic [31:0] due);
    logic [31:0] difference;
    difference = now - due;
    return !difference[31];
  endfunction

  function automatic bit time_before(logic [31:0] first, logic [31:0] second);
    logic [31:0] difference;
    difference = first - second;
    return difference[31];
  endfunction

  // Stimulus draws from its own seed, which +seed sets
  function automatic logic [31:0] random_word();
    return $random(random_state);
  endfunction

  function automatic logic [7:0] random_byte();
    logic [31:0] word;
    word = random_word();
    return word[7:0];
  endfunction

  function automatic logic [31:0] tod_at(longint edge_number);
    return tod_history[int'(edge_number % HISTORY)];
  endfunction

  function automatic logic [WORD_W-1:0] read_command(logic [2:0] table_code, int address);
    logic [WORD_W-1:0] word;
    word = '0;
    word[W_KIND] = 1'b1;
    word[C_READ] = 1'b1;
    word[C_TABLE_LSB +: C_TABLE_W] = table_code;
    word[C_ADDR_LSB +: C_ADDR_W] = C_ADDR_W'(address);
    return word;
  endfunction

  function automatic logic [WORD_W-1:0] write_command(logic [2:0] table_code, int address, logic [63:0] data);
    logic [WORD_W-1:0] word;
    word = '0;
    word[W_KIND] = 1'b1;
    word[C_TABLE_LSB +: C_TABLE_W] = table_code;
    word[C_ADDR_LSB +: C_ADDR_W] = C_ADDR_W'(address);
    word[C_DATA_LSB +: 64] = data;
    return word;
  endfunction

  function automatic logic [WORD_W-1:0] descriptor(int scheduler, int port, int length,
                                                   logic [HANDLE_W-1:0] handle, logic [31:0] arrival);
    logic [WORD_W-1:0] word;
    word = '0;
    word[D_SCHED_LSB +: SCHED_W] = SCHED_W'(scheduler);
    word[D_PORT_LSB +: PORT_W] = PORT_W'(port);
    word[D_LENGTH_LSB +: LENGTH_W] = LENGTH_W'(length);
    word[D_HANDLE_LSB +: HANDLE_W] = handle;
    word[D_ARRIVAL_LSB +: TIME_W] = arrival;
    return word;
  endfunction

  function automatic logic [HANDLE_W-1:0] free_handle();
    for (int handle = 0; handle < (1 << HANDLE_W); handle++) begin
      if (!handle_used[handle]) begin
        handle_used[handle] = 1'b1;
        return HANDLE_W'(handle);
      end
    end
    return '0;
  endfunction

  task automatic finish_fail();
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    $display("ERROR edge %0d: %s", edge_count, message);
    errors++;
    if (errors >= max_errors) begin
      finish_fail();
    end
  endtask

  task automatic progress();
    last_progress = edge_count;
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // A reset loses every frame, discard and response still expected
  task automatic clear_scoreboard();
    for (int port = 0; port < PORTS; port++) begin
      waiting[port].delete();
      showing[port] = -1;
      holding[port] = 1'b0;
      last_appear[port] = -1000;
      last_transfer[port] = -1000;
      low_run[port] = 0;
      burst_left[port] = 0;
      extract_counted[port].delete();
      port_held[port] = 0;
    end
    admission_record.delete();
    admission_check.delete();
    releases_pending = 0;
    discard_expect.delete();
    discards_pending = 0;
    discards_seen = 0;
    response_data.delete();
    response_check.delete();
    response_record.delete();
    response_sent.delete();
    credits = 0;
    credit_pulse = 1'b0;
    accepted.delete();
    dropped_expected = 0;
    bench_word.delete();
    bench_data.delete();
    bench_check.delete();
  endtask

  // Expected outcome of a record's word
  task automatic expect_outcome(int record);
    logic [127:0]        entry;
    logic [HANDLE_W-1:0] handle;
    int                  port;
    entry = vectors[record];
    handle = entry[D_HANDLE_LSB +: HANDLE_W];
    port = int'(entry[115:114]);

    if (admission_watch && (entry[113:112] == EXPECT_INSERT || entry[113:112] == EXPECT_DISCARD)) begin
      admission_record.push_back(record);
      admission_check.push_back(edge_count + CHECK_LAG);
    end

    case (entry[113:112])
      EXPECT_INSERT: begin
        if (entry[W_KIND] || entry[D_PORT_LSB +: PORT_W] != entry[115:114]) begin
          $display("ERROR record %0d: insert into slice %0d from a word that is not its descriptor", record, port);
          finish_fail();
        end
        frame_due[record] = entry[111:80];
        frame_handle[record] = handle;
        frame_length[record] = entry[D_LENGTH_LSB +: LENGTH_W];
        frame_expect[record] = entry[116];
        frame_send[record] = edge_count;
        frame_credit[record] = -1;
        waiting[port].push_back(record);
        if (entry[116]) begin
          releases_pending++;
        end
        if (test_name == "workload") begin
          insert_edges[port].push_back(edge_count);
        end
      end
      EXPECT_DISCARD: begin
        if (discard_expect.exists(handle)) begin
          discard_expect[handle]++;
        end else begin
          discard_expect[handle] = 1;
        end
        discards_pending++;
      end
      EXPECT_RESPONSE: begin
        response_data.push_back(entry[111:80]);
        response_check.push_back(1'b1);
        response_record.push_back(record);
        response_sent.push_back(sent_idle ? edge_count : -1);
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Release channels
  // ==========================================================================
  task automatic frame_appears(int port, logic [HANDLE_W-1:0] handle, logic [LENGTH_W-1:0] length);
    int     frame;
    int     position;
    longint first_due_edge;
    longint last_edge;
    bit     eligible;
    int     latency;

    // Match by handle
    frame = -1;
    position = -1;
    for (int index = 0; index < waiting[port].size(); index++) begin
      int candidate;
      candidate = waiting[port][index];
      if (frame_handle[candidate] == handle) begin
        if (frame < 0 || time_before(frame_due[candidate], frame_due[frame])) begin
          frame = candidate;
          position = index;
        end
      end
    end
    if (frame < 0) begin
      fail($sformatf("rel%0d shows handle 0x%h, which slice %0d does not hold", port, handle, port));
      showing[port] = -1;
      return;
    end
    waiting[port].delete(position);
    showing[port] = frame;
    if (admission_watch) begin
      extract_counted[port].push_back(edge_count + EXTRACT_LAG);
    end
    if (length != frame_length[frame]) begin
      fail($sformatf("rel%0d handle 0x%h has length %0d, expected %0d (record %0d)",
                     port, handle, length, frame_length[frame], frame));
    end

    // Never before tod reaches E_ns, counting the four registers between
    last_edge = edge_count - (LATENCY_MIN - 1);
    if (!time_reached(tod_at(last_edge), frame_due[frame])) begin
      fail($sformatf("rel%0d handle 0x%h released early: E_ns %0d, tod %0d at edge %0d (record %0d)",
                     port, handle, frame_due[frame], tod_at(last_edge), last_edge, frame));
      return;
    end

    // First edge of the unbroken run of tod at or past E_ns
    first_due_edge = last_edge;
    while (first_due_edge > 1 && edge_count - first_due_edge < HISTORY - 1
           && time_reached(tod_at(first_due_edge - 1), frame_due[frame])) begin
      first_due_edge--;
    end

    // Order against frames surely in the heap before this one was due
    eligible = frame_credit[frame] >= 0 && frame_credit[frame] + SETTLE <= first_due_edge;
    for (int index = 0; index < waiting[port].size(); index++) begin
      int other;
      other = waiting[port][index];
      if (time_before(frame_due[other], frame_due[frame])
          && frame_credit[other] >= 0 && frame_credit[other] + SETTLE <= first_due_edge) begin
        fail($sformatf("rel%0d order: handle 0x%h (E_ns %0d, record %0d) leaves ahead of 0x%h (E_ns %0d, record %0d)",
                       port, handle, frame_due[frame], frame, frame_handle[other], frame_due[other], other));
      end
      if (!time_before(frame_due[frame], frame_due[other]) && frame_send[other] < first_due_edge) begin
        eligible = 1'b0;
      end
    end

    // Latency of a settled root with a free channel and ready at 1
    if (last_appear[port] > first_due_edge - 2 || last_transfer[port] > first_due_edge) begin
      eligible = 1'b0;
    end
    if (last_ready_low[port] >= first_due_edge || first_due_edge <= monitor_from) begin
      eligible = 1'b0;
    end
    if (eligible) begin
      latency = int'(edge_count - first_due_edge + 1);
      latency_measured++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency > LATENCY_MAX) begin
        latency_long++;
        fail($sformatf("rel%0d handle 0x%h latency %0d edges from tod %0d at edge %0d, at most %0d (record %0d)",
                       port, handle, latency, tod_at(first_due_edge), first_due_edge, LATENCY_MAX, frame));
      end else begin
        latency_count[latency]++;
      end
    end
    last_appear[port] = edge_count;
  endtask

  // Frames a channel holds after a stall: the one shown and those due and
  // settled since the start of the stall, up to the channel depth
  function automatic int channel_fill(int port);
    longint window_start;
    int     count;
    window_start = edge_count - FILL_WINDOW;
    count = (showing[port] >= 0) ? 1 : 0;
    for (int index = 0; index < waiting[port].size(); index++) begin
      int frame;
      frame = waiting[port][index];
      if (frame_credit[frame] >= 0 && frame_credit[frame] + SETTLE <= window_start
          && time_reached(tod_at(window_start), frame_due[frame])) begin
        count++;
      end
    end
    return (count > RELEASE_CREDITS) ? RELEASE_CREDITS : count;
  endfunction

  task automatic watch_channel(int port);
    logic                valid;
    logic [HANDLE_W-1:0] handle;
    logic [LENGTH_W-1:0] length;
    valid = rel_valid[port];
    handle = rel_handle[port];
    length = rel_length[port];

    // Buffered frames leave on consecutive edges after a stall
    if (rel_ready[port]) begin
      if (low_run[port] >= FILL_WINDOW && edge_count - FILL_WINDOW > monitor_from) begin
        burst_left[port] = channel_fill(port);
      end
      low_run[port] = 0;
    end else begin
      low_run[port]++;
    end
    if (burst_left[port] > 0 && !valid) begin
      fail($sformatf("rel%0d valid fell to 0 with %0d frames still buffered after ready was 0",
                     port, burst_left[port]));
      burst_left[port] = 0;
    end

    // Hold while ready is 0
    if (holding[port]) begin
      if (!valid || handle != held_handle[port] || length != held_length[port]) begin
        fail($sformatf("rel%0d dropped or changed handle 0x%h while ready was 0", port, held_handle[port]));
        showing[port] = -1;
        if (valid) begin
          frame_appears(port, handle, length);
        end
      end
    end else if (valid) begin
      frame_appears(port, handle, length);
    end

    // Transfer
    if (valid && rel_ready[port]) begin
      if (burst_left[port] > 0) begin
        burst_left[port]--;
      end
      if (showing[port] >= 0) begin
        if (frame_expect[showing[port]]) begin
          releases_pending--;
          progress();
        end else begin
          stat_unmarked++;
        end
        stat_releases++;
        if (test_name == "workload") begin
          extract_edges[port].push_back(edge_count);
        end
      end
      last_transfer[port] = edge_count;
      showing[port] = -1;
    end
    holding[port] = valid && !rel_ready[port];
    held_handle[port] = handle;
    held_length[port] = length;
  endtask

  // A due frame settled in its heap leaves while its channel drains
  task automatic watch_stall(int port);
    longint window_start;
    window_start = edge_count - STALL_WINDOW;
    if (edge_count - last_ready_low[port] <= STALL_WINDOW || last_appear[port] > window_start
        || window_start <= monitor_from) begin
      return;
    end
    for (int index = 0; index < waiting[port].size(); index++) begin
      int frame;
      frame = waiting[port][index];
      if (frame_credit[frame] >= 0 && frame_credit[frame] + SETTLE <= window_start
          && time_reached(tod_at(window_start), frame_due[frame])) begin
        fail($sformatf("rel%0d stalled: handle 0x%h (E_ns %0d, record %0d) due since edge %0d with ready at 1",
                       port, frame_handle[frame], frame_due[frame], frame, window_start));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  task automatic observe();
    credit_pulse = 1'b0;

    // Reset clears every valid bit and the credit return by its last cycle
    if (reset_start > 0 && edge_count >= reset_start + RESET_MIN - 1
        && (reset_open || edge_count <= reset_release)) begin
      if ((|rel_valid) || dsc_valid || rsp_valid || ing_credit) begin
        fail($sformatf("output active in reset: rel_valid %b dsc %b rsp %b credit %b",
                       rel_valid, dsc_valid, rsp_valid, ing_credit));
      end
      return;
    end
    if (edge_count < monitor_from) begin
      return;
    end

    // Credit ramp, then one credit per word
    if (edge_count >= reset_release + RAMP_DELAY && edge_count < reset_release + RAMP_DELAY + INGRESS_DEPTH) begin
      if (!ing_credit) begin
        fail($sformatf("credit ramp: ing_credit 0 at edge %0d after reset release", edge_count - reset_release));
      end else begin
        credit_pulse = 1'b1;
      end
    end else if (ing_credit) begin
      credit_pulse = 1'b1;
      if (edge_count < reset_release + RAMP_DELAY) begin
        fail("ing_credit at 1 before the credit ramp");
      end else if (accepted.size() == 0) begin
        fail("credit returned with no word in the ingress FIFO");
      end else begin
        int word_record;
        last_credit = edge_count;
        word_record = accepted.pop_front();
        if (word_record >= 0) begin
          frame_credit[word_record] = edge_count;
        end
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      watch_channel(port);
    end

    // Discards
    if (dsc_valid) begin
      discards_seen++;
      stat_discards++;
      if (discard_expect.exists(dsc_handle) && discard_expect[dsc_handle] > 0) begin
        discard_expect[dsc_handle]--;
        discards_pending--;
        progress();
      end else begin
        fail($sformatf("unexpected discard of handle 0x%h", dsc_handle));
      end
    end

    // Read responses
    if (rsp_valid) begin
      stat_responses++;
      if (response_data.size() == 0) begin
        fail($sformatf("unexpected read response 0x%h", rsp_data));
      end else begin
        logic [31:0] expected;
        bit          check;
        int          source;
        longint      sent;
        expected = response_data.pop_front();
        check = response_check.pop_front();
        source = response_record.pop_front();
        sent = response_sent.pop_front();
        progress();
        if (check && rsp_data != expected) begin
          fail($sformatf("read response 0x%h, expected 0x%h (record %0d)", rsp_data, expected, source));
        end
        if (sent >= 0) begin
          if (response_latency < 0) begin
            response_latency = int'(edge_count - sent);
            $display("INFO read response %0d cycles after its command on an idle link", response_latency);
          end else if (edge_count - sent != response_latency) begin
            fail($sformatf("read response %0d cycles after its command on an idle link, %0d before (record %0d)",
                           edge_count - sent, response_latency, source));
          end
        end
      end
    end

    if (admission_watch) begin
      judge_admission();
    end

    if (edge_count % 8 == 0) begin
      for (int port = 0; port < PORTS; port++) begin
        watch_stall(port);
      end
    end
  endtask

  // A descriptor is discarded exactly when its port already holds
  // HEAP_ENTRIES entries at its check, counting its own admitted
  // predecessors and the extracts counted in earlier cycles. An extract
  // counted in the cycle of the check still holds its place.
  task automatic judge_admission();
    while (admission_check.size() > 0 && admission_check[0] + DISCARD_LAG <= edge_count) begin
      int           record;
      longint       check;
      logic [127:0] entry;
      int           port;
      bit           full;
      bit           discarded;
      bit           predicted;
      record = admission_record.pop_front();
      check = admission_check.pop_front();
      entry = vectors[record];
      port = int'(entry[D_PORT_LSB +: PORT_W]);

      while (extract_counted[port].size() > 0 && extract_counted[port][0] < check) begin
        void'(extract_counted[port].pop_front());
        port_held[port]--;
      end
      stat_judged++;
      if (extract_counted[port].size() > 0 && extract_counted[port][0] == check) begin
        stat_met++;
      end
      full = port_held[port] >= HEAP_ENTRIES;
      discarded = dsc_valid && dsc_handle == entry[D_HANDLE_LSB +: HANDLE_W]
                  && check + DISCARD_LAG == edge_count;
      predicted = entry[113:112] == EXPECT_DISCARD;
      if (discarded != full || predicted != full) begin
        string seen;
        string vector;
        seen = discarded ? "discarded" : "admitted";
        vector = predicted ? "discard" : "insert";
        fail($sformatf("admission on port %0d at edge %0d with %0d entries held: %s, vector says %s (record %0d)",
                       port, check, port_held[port], seen, vector, record));
      end
      if (!discarded) begin
        port_held[port]++;
      end
    end
  endtask

  // ==========================================================================
  // Link words
  // ==========================================================================
  task automatic send_word(logic [WORD_W-1:0] word, int record);
    sent_idle = credits == INGRESS_DEPTH;
    ing_valid = 1'b1;
    ing_data = word;
    credits--;
    accepted.push_back(record);
    stat_words++;
  endtask

  task automatic send_bench_word();
    if (credits > 0) begin
      send_word(bench_word.pop_front(), -1);
      response_data.push_back(bench_data.pop_front());
      response_check.push_back(bench_check.pop_front());
      response_record.push_back(-1);
      response_sent.push_back(sent_idle ? edge_count : -1);
    end
  endtask

  task automatic queue_read(logic [2:0] table_code, int address, logic [31:0] expected, bit check);
    bench_word.push_back(read_command(table_code, address));
    bench_data.push_back(expected);
    bench_check.push_back(check);
  endtask

  task automatic begin_reset(int length);
    reset_length = (length == 0) ? RESET_MIN : length;
    reset_left = reset_length;
    state = S_RESET;
  endtask

  task automatic close_busy_run();
    if (busy_start >= 0) begin
      if (edge_count - busy_start > best_busy_end - best_busy_start) begin
        best_busy_start = busy_start;
        best_busy_end = edge_count;
        best_busy_sends = busy_sends;
      end
      busy_start = -1;
      busy_sends.delete();
    end
  endtask

  // ==========================================================================
  // Vector interpreter
  // ==========================================================================
  task automatic run_ops();
    logic [127:0] entry;
    bit           busy;
    int           steps;
    busy = 1'b0;
    steps = 0;
    ing_valid = 1'b0;
    ing_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;

    forever begin
      steps++;
      if (steps > 10000) begin
        fail("vector interpreter makes no progress");
        finish_fail();
      end
      entry = vectors[pc];

      case (state)
        S_FETCH: begin
          case (entry[127:120])
            OP_WORD: begin
              state = S_SEND;
            end
            OP_TOD: begin
              tod = entry[31:0];
              tod_step = {16'd0, entry[47:32]};
              pc++;
            end
            OP_WAIT: begin
              wait_left = int'(entry[31:0]);
              pc++;
              if (wait_left > 0) begin
                state = S_WAIT;
              end
            end
            OP_DRAIN: begin
              pc++;
              last_progress = edge_count;
              state = S_DRAIN;
            end
            OP_READY: begin
              ready_level = entry[3:0];
              ready_random = entry[7:4];
              ready_chance = int'(entry[15:8]);
              pc++;
            end
            OP_RESET: begin
              pc++;
              begin_reset(int'(entry[7:0]));
            end
            OP_SHIFT: begin
              pc++;
              shift_left = int'(entry[15:0]);
              state = S_SHIFT;
              reset_start = 0;
              reset_open = 1'b0;
              monitor_from = longint'(1) << 62;
              clear_scoreboard();
            end
            OP_END: begin
              last_progress = edge_count;
              state = S_END_DRAIN;
            end
            default: begin
              $display("ERROR record %0d: unknown op 0x%h", pc, entry[127:120]);
              finish_fail();
            end
          endcase
        end

        S_SEND: begin
          busy = !entry[W_KIND];
          if (credits > 0) begin
            send_word(entry[WORD_W-1:0], pc);
            expect_outcome(pc);
            if (!entry[W_KIND] && busy_start >= 0) begin
              busy_sends.push_back(edge_count);
            end
            pc++;
            state = S_FETCH;
          end else if (test_name == "no_credit" && !credit_pulse && injections < 8
                       && edge_count - last_injection >= 32) begin
            // No credit held and none arriving: this word must be dropped
            ing_valid = 1'b1;
            ing_data = read_command(TBL_TOP, int'(REG_DROPPED));
            injections++;
            dropped_expected++;
            last_injection = edge_count;
            $display("INFO edge %0d: link word sent without a credit", edge_count);
          end
          break;
        end

        S_WAIT: begin
          wait_left--;
          if (wait_left == 0) begin
            state = S_FETCH;
          end
          break;
        end

        // A drain also waits for the link to go idle and its words to
        // settle, because an insert expected to stay shows no outcome.
        S_DRAIN, S_END_DRAIN: begin
          if (releases_pending == 0 && discards_pending == 0 && response_data.size() == 0
              && credits == INGRESS_DEPTH && edge_count - last_credit >= SETTLE) begin
            if (state == S_DRAIN) begin
              state = S_FETCH;
            end else if (test_name == "workload" && !probed) begin
              probed = 1'b1;
              pc = record_count + 1;
              write_probes();
              state = S_FETCH;
            end else begin
              queue_end_reads();
              state = S_END_READS;
            end
          end else begin
            if (edge_count - last_progress > DRAIN_TIMEOUT) begin
              fail($sformatf("drain timed out: %0d releases, %0d discards, %0d responses, %0d credits",
                             releases_pending, discards_pending, response_data.size(), credits));
              report_outstanding();
              finish_fail();
            end
            break;
          end
        end

        // A word in the last reset cycle must be ignored
        S_RESET: begin
          rst_n = 1'b0;
          if (reset_left == reset_length) begin
            reset_start = edge_count;
            reset_open = 1'b1;
            monitor_from = longint'(1) << 62;
            clear_scoreboard();
            stat_resets++;
          end
          if (reset_left == 1) begin
            ing_valid = 1'b1;
            ing_data = read_command(TBL_TOP, int'(REG_DROPPED));
          end
          reset_left--;
          if (reset_left == 0) begin
            state = S_RELEASE;
          end
          break;
        end

        // So must one in the first cycle after reset. It is a read or a due
        // descriptor, so that taking it would show on rsp or rel.
        S_RELEASE: begin
          reset_release = edge_count;
          reset_open = 1'b0;
          monitor_from = edge_count + 1;
          ing_valid = 1'b1;
          if (stat_resets % 2 == 1) begin
            ing_data = read_command(TBL_TOP, int'(REG_DISCARDS));
          end else begin
            ing_data = descriptor(0, stat_resets % PORTS, 64, free_handle(), tod - 32'd100);
          end
          state = (test_name == "no_credit") ? S_NO_CREDIT : S_FETCH;
          break;
        end

        // The block has returned no credit yet, so this word is dropped
        S_NO_CREDIT: begin
          ing_valid = 1'b1;
          ing_data = read_command(TBL_TOP, int'(REG_DROPPED));
          dropped_expected++;
          state = S_FETCH;
          break;
        end

        S_SHIFT: begin
          if (shift_left == 0) begin
            begin_reset(RESET_MIN);
          end else begin
            scan_en = 1'b1;
            scan_in = SCAN_CHAINS'({random_word(), random_word(), random_word()});
            shift_left--;
            // The shift protocol (Kalij-ATS interface, section 5) holds rst_n at 0
            // from the last shift cycle on, so that the top's reset
            // register holds 0 when scan_en falls.
            if (shift_left == 0) begin
              rst_n = 1'b0;
              begin_reset(RESET_MIN);
            end
            break;
          end
        end

        S_END_READS: begin
          if (bench_word.size() > 0) begin
            send_bench_word();
          end else begin
            last_progress = edge_count;
            idle_left = IDLE_CYCLES;
            state = S_END_IDLE;
          end
          break;
        end

        S_END_IDLE: begin
          if (response_data.size() > 0) begin
            if (edge_count - last_progress > DRAIN_TIMEOUT) begin
              fail($sformatf("%0d register read responses missing", response_data.size()));
              finish_fail();
            end
          end else if (idle_left > 0) begin
            idle_left--;
          end else begin
            finish_run();
          end
          break;
        end

        default: begin
          fail("vector interpreter in an unknown state");
          finish_fail();
        end
      endcase
    end

    // Link window: cycles with a descriptor waiting
    if (busy) begin
      if (busy_start < 0) begin
        busy_start = edge_count;
      end
    end else begin
      close_busy_run();
    end
  endtask

  // ==========================================================================
  // Latency probes
  // ==========================================================================
  // The workload's own frames are due when sent, so the bench appends
  // probes behind its END record. Scheduler 1023 (group 127) carries the
  // probes and scheduler 1022 (group 126) far frames. With rate_inv at 0 and
  // both stored times in the past, each frame's E_ns equals its arrival.
  function automatic logic [127:0] probe_record(logic [WORD_W-1:0] word, logic [1:0] outcome,
                                                int port, logic [31:0] value, bit released);
    logic [127:0] entry;
    entry = '0;
    entry[127:120] = OP_WORD;
    entry[116] = released;
    entry[115:114] = 2'(port);
    entry[113:112] = outcome;
    entry[111:80] = value;
    entry[WORD_W-1:0] = word;
    return entry;
  endfunction

  task automatic put_record(logic [127:0] entry);
    vectors[probe_end] = entry;
    probe_end++;
  endtask

  task automatic write_probes();
    logic [31:0] start;
    logic [31:0] past;
    logic [31:0] far;
    longint      cycle;
    probe_end = pc;
    start = tod;
    past = start - 32'(1 << 20);
    far = start + 32'(1 << 27);

    // Tables
    put_record({OP_TOD, 72'd0, 16'd1, start});
    for (int scheduler = 1022; scheduler <= 1023; scheduler++) begin
      int group;
      group = scheduler - 896;
      put_record(probe_record(write_command(TBL_PARAM, scheduler, {7'(group), 29'd1000, 28'd0}),
                              EXPECT_NONE, 0, 0, 0));
      put_record(probe_record(write_command(TBL_BUCKET, scheduler, {20'd0, past, 12'd0}), EXPECT_NONE, 0, 0, 0));
      put_record(probe_record(write_command(TBL_GROUP_TIME, group, {32'd0, past}), EXPECT_NONE, 0, 0, 0));
      put_record(probe_record(write_command(TBL_GROUP_LIMIT, group, 64'((1 << RESIDENCE_W) - 1)),
                              EXPECT_NONE, 0, 0, 0));
    end
    put_record({OP_WAIT, 88'd0, 32'd64});
    cycle = 8 + 64;

    // Each probe is due PROBE_LEAD cycles after it is sent. A far frame
    // follows at a growing distance before that edge, so that in some
    // probes its insert reaches the root in the slot ahead of the compare.
    // Odd probes also get an earlier frame that leaves just before them.
    for (int probe = 0; probe < PROBES; probe++) begin
      int          port;
      int          distance;
      logic [31:0] due;
      port = probe % PORTS;
      distance = 4 + 2 * probe;
      due = start + 32'(cycle + 1 + PROBE_LEAD);
      if (probe % 2 == 1) begin
        logic [31:0] earlier;
        earlier = due - 32'(6 + probe % 4);
        put_record(probe_record(descriptor(1023, port, 80, free_handle(), earlier),
                                EXPECT_INSERT, port, earlier, 1));
        cycle++;
      end
      put_record(probe_record(descriptor(1023, port, 64 + probe, free_handle(), due), EXPECT_INSERT, port, due, 1));
      cycle++;
      put_record({OP_WAIT, 88'd0, 32'(PROBE_LEAD - distance - 1)});
      cycle += PROBE_LEAD - distance - 1;
      put_record(probe_record(descriptor(1022, port, 100, free_handle(), far + 32'(probe)),
                              EXPECT_INSERT, port, far + 32'(probe), 0));
      cycle++;
      put_record({OP_WAIT, 88'd0, 32'(distance + 40)});
      cycle += distance + 40;
    end
    put_record({OP_DRAIN, 120'd0});
    put_record({OP_END, 120'd0});
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  // DROPPED, DISCARDS and each slice's occupancy. A slice is read without a
  // check while one of its frames could be due or in flight.
  task automatic queue_end_reads();
    queue_read(TBL_TOP, int'(REG_DROPPED), dropped_expected, 1'b1);
    queue_read(TBL_TOP, int'(REG_DISCARDS), discards_seen, 1'b1);
    for (int port = 0; port < PORTS; port++) begin
      bit settled;
      settled = showing[port] < 0;
      for (int index = 0; index < waiting[port].size(); index++) begin
        int          frame;
        logic [31:0] margin;
        frame = waiting[port][index];
        margin = frame_due[frame] - tod - 32'(64 * (tod_step + 1));
        if (frame_credit[frame] < 0 || frame_credit[frame] + SETTLE > edge_count || margin[31]) begin
          settled = 1'b0;
        end
      end
      if (!settled) begin
        $display("INFO slice %0d occupancy not checked: a frame may be due or in flight", port);
      end
      queue_read(TBL_SLICE, port, waiting[port].size(), settled);
    end
  endtask

  task automatic report_outstanding();
    int shown;
    shown = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < waiting[port].size() && shown < 8; index++) begin
        int frame;
        frame = waiting[port][index];
        if (frame_expect[frame]) begin
          $display("  waiting rel%0d handle 0x%h E_ns %0d record %0d, tod %0d",
                   port, frame_handle[frame], frame_due[frame], frame, tod);
          shown++;
        end
      end
    end
    foreach (discard_expect[handle]) begin
      if (discard_expect[handle] > 0 && shown < 16) begin
        $display("  waiting discard handle 0x%h", handle);
        shown++;
      end
    end
    if (response_data.size() > 0) begin
      $display("  waiting response 0x%h (record %0d)", response_data[0], response_record[0]);
    end
  endtask

  // Events per 1,000 cycles over the longest run with gaps of 8 cycles at
  // most, trimmed at both ends
  function automatic real dense_rate(input longint events [$], output int count);
    int best_first;
    int best_last;
    int first;
    count = 0;
    if (events.size() < 2) begin
      return 0.0;
    end
    best_first = 0;
    best_last = 0;
    first = 0;
    for (int index = 1; index <= events.size(); index++) begin
      if (index == events.size() || events[index] - events[index - 1] > 8) begin
        if (index - 1 - first > best_last - best_first) begin
          best_first = first;
          best_last = index - 1;
        end
        first = index;
      end
    end
    best_first += TRIM;
    best_last -= TRIM;
    if (best_last - best_first < MIN_WINDOW) begin
      return 0.0;
    end
    count = best_last - best_first + 1;
    return 1000.0 * real'(best_last - best_first) / real'(events[best_last] - events[best_first]);
  endfunction

  task automatic report_throughput();
    longint window_first;
    longint window_last;
    int     sends;
    real    descriptor_rate;
    real    insert_rate;
    real    extract_rate;
    int     active;

    // Link
    close_busy_run();
    window_first = best_busy_start + TRIM;
    window_last = best_busy_end - TRIM;
    if (window_last - window_first < 4 * MIN_WINDOW) begin
      fail("workload: no busy link window long enough to measure");
      return;
    end
    sends = 0;
    foreach (best_busy_sends[index]) begin
      if (best_busy_sends[index] >= window_first && best_busy_sends[index] < window_last) begin
        sends++;
      end
    end
    descriptor_rate = 1000.0 * real'(sends) / real'(window_last - window_first);

    // Slices, lowest of the active ones
    insert_rate = 1.0e9;
    extract_rate = 1.0e9;
    active = 0;
    for (int port = 0; port < PORTS; port++) begin
      int  inserts;
      int  extracts;
      real port_inserts;
      real port_extracts;
      port_inserts = dense_rate(insert_edges[port], inserts);
      port_extracts = dense_rate(extract_edges[port], extracts);
      if (inserts > 0) begin
        active++;
        $display("INFO slice %0d: %0.1f inserts and %0.1f extracts per 1000 cycles (%0d and %0d events)",
                 port, port_inserts, port_extracts, inserts, extracts);
        if (port_inserts < insert_rate) begin
          insert_rate = port_inserts;
        end
        if (port_extracts < extract_rate) begin
          extract_rate = port_extracts;
        end
      end
    end
    if (active < 2) begin
      fail("workload: fewer than two slices carried a steady insert stream");
      return;
    end

    $display("INFO link window edges %0d to %0d, %0d descriptors", window_first, window_last, sends);
    $display("FIGURE desc_per_kcycle %0.1f", descriptor_rate);
    $display("FIGURE slice_inserts_per_kcycle %0.1f", insert_rate);
    $display("FIGURE slice_extracts_per_kcycle %0.1f", extract_rate);
    $display("FIGURE release_latency_cycles %0d", latency_worst);
    $display("FIGURE link_busy_from_ns %0.1f", real'(window_first) * period_ns);
    $display("FIGURE link_busy_to_ns %0.1f", real'(window_last) * period_ns);

    // Goals
    if (descriptor_rate < 1000.0) begin
      fail($sformatf("workload: %0.1f descriptors per 1000 cycles, 1000 required", descriptor_rate));
    end
    if (insert_rate < 500.0 || extract_rate < 500.0) begin
      fail($sformatf("workload: slice rates %0.1f inserts and %0.1f extracts per 1000 cycles, 500 required",
                     insert_rate, extract_rate));
    end
    if (latency_measured == 0) begin
      fail("workload: no frame met the conditions for a latency measurement");
    end
  endtask

  task automatic finish_run();
    if (credits != INGRESS_DEPTH || accepted.size() != 0) begin
      fail($sformatf("sender holds %0d credits after the link went idle, %0d expected", credits, INGRESS_DEPTH));
    end
    if (test_name == "no_credit" && dropped_expected == 0) begin
      fail("no_credit: no word was sent without a credit since the last reset");
    end

    $display("INFO %0d words, %0d releases (%0d unmarked), %0d discards, %0d responses, %0d resets",
             stat_words, stat_releases, stat_unmarked, stat_discards, stat_responses, stat_resets);
    $display("INFO latency measured on %0d frames: %0d at 5, %0d at 6, %0d longer",
             latency_measured, latency_count[5], latency_count[6], latency_long);
    if (admission_watch) begin
      $display("INFO admission judged on %0d descriptors, %0d of them in the cycle in which an extract is counted",
               stat_judged, stat_met);
    end
    if (test_name == "workload") begin
      report_throughput();
    end
    $display("FIGURE cycles %0d", edge_count);

    if (errors > 0) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================
  // Inputs change and outputs are read at the falling edge, so each value
  // handled in one pass is the one that the next rising edge samples.
  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("vec=%s", vector_file)) begin
      vector_file = {"tests/cases/", test_name, ".vec"};
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 4;
    end
    trace = $test$plusargs("trace");
    admission_watch = test_name == "occupancy";
    random_state = seed;

    rst_n = 1'b0;
    tod = '0;
    tod_step = '0;
    ing_valid = 1'b0;
    ing_data = '0;
    rel_ready = '1;
    scan_en = 1'b0;
    scan_in = '0;

    // Vectors, behind a fill of ones that no record holds
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      vectors[index] = '1;
    end
    $readmemh(vector_file, vectors);
    record_count = 0;
    while (record_count < VECTOR_DEPTH && vectors[record_count][127:120] != OP_END) begin
      if (vectors[record_count] == '1) begin
        $display("ERROR %s: missing, unreadable or without an END record", vector_file);
        finish_fail();
      end
      record_count++;
    end
    if (record_count + PROBE_RECORDS >= VECTOR_DEPTH) begin
      $display("ERROR %s: more than %0d records", vector_file, VECTOR_DEPTH - PROBE_RECORDS);
      finish_fail();
    end
    $display("INFO test %s, %0d records from %s, seed %0d", test_name, record_count, vector_file, seed);

    // Watchdog: four times the cycles that the records ask for, and one
    // drain time-out per drain
    watchdog = 50000;
    for (int index = 0; index <= record_count; index++) begin
      case (vectors[index][127:120])
        OP_WAIT:  watchdog += 4 * longint'(vectors[index][31:0]);
        OP_SHIFT: watchdog += 4 * longint'(vectors[index][15:0]);
        OP_DRAIN: watchdog += DRAIN_TIMEOUT;
        default:  watchdog += 4;
      endcase
    end
    if ($value$plusargs("watchdog=%d", watchdog)) begin
      $display("INFO watchdog set to %0d cycles", watchdog);
    end

    // Frame records
    frame_due = new[record_count + PROBE_RECORDS];
    frame_handle = new[record_count + PROBE_RECORDS];
    frame_length = new[record_count + PROBE_RECORDS];
    frame_expect = new[record_count + PROBE_RECORDS];
    frame_send = new[record_count + PROBE_RECORDS];
    frame_credit = new[record_count + PROBE_RECORDS];
    for (int handle = 0; handle < (1 << HANDLE_W); handle++) begin
      handle_used[handle] = 1'b0;
    end
    for (int index = 0; index < record_count; index++) begin
      if (vectors[index][127:120] == OP_WORD && !vectors[index][W_KIND]) begin
        handle_used[vectors[index][D_HANDLE_LSB +: HANDLE_W]] = 1'b1;
      end
    end

    // Counters
    for (int latency = 0; latency <= LATENCY_MAX; latency++) begin
      latency_count[latency] = 0;
    end
    latency_long = 0;
    latency_worst = 0;
    latency_measured = 0;
    stat_words = 0;
    stat_releases = 0;
    stat_unmarked = 0;
    stat_discards = 0;
    stat_responses = 0;
    stat_resets = 0;
    stat_judged = 0;
    stat_met = 0;
    pc = 0;
    edge_count = 0;
    ready_level = 4'hf;
    ready_random = 4'h0;
    ready_chance = 0;
    injections = 0;
    last_injection = -1000;
    probed = 1'b0;
    response_latency = -1;
    sent_idle = 1'b0;
    last_credit = 0;
    busy_start = -1;
    best_busy_start = 0;
    best_busy_end = 0;
    for (int port = 0; port < PORTS; port++) begin
      last_ready_low[port] = 0;
    end
    reset_start = 0;
    reset_release = 0;
    reset_open = 1'b0;
    monitor_from = longint'(1) << 62;
    clear_scoreboard();
    begin_reset(RESET_MIN);

    forever begin
      @(negedge clk);
      edge_count++;
      if (edge_count > watchdog) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
        finish_fail();
      end

      // Time and ready
      tod = tod + tod_step;
      for (int port = 0; port < PORTS; port++) begin
        if (ready_random[port]) begin
          rel_ready[port] = int'(random_byte()) < ready_chance;
        end else begin
          rel_ready[port] = ready_level[port];
        end
      end

      observe();
      run_ops();
      if (credit_pulse) begin
        credits++;
        if (credits > INGRESS_DEPTH) begin
          fail($sformatf("sender holds %0d credits, more than %0d", credits, INGRESS_DEPTH));
        end
      end
      if (trace) begin
        $display("TRACE %0d tod %0d credits %0d pulse %b valid %b word %h rel %b ready %b state %0d",
                 edge_count, tod, credits, credit_pulse, ing_valid, ing_data, rel_valid, rel_ready, state);
      end

      // History
      tod_history[int'(edge_count % HISTORY)] = tod;
      for (int port = 0; port < PORTS; port++) begin
        if (!rel_ready[port]) begin
          last_ready_low[port] = edge_count;
        end
      end
    end
  end

endmodule
