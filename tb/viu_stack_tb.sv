// Four-copy stack COMMIT testbench
`timescale 1ns/100fs

module viu_stack_tb;

  // Clocks, lines and the commit rule
  localparam int COPIES = 4;
  parameter longint CORE_PERIOD_PS = 904;
  localparam longint CORE_FIRST_EDGE_PS = CORE_PERIOD_PS / 2;
  localparam longint CORE_DRIVE_PS = CORE_PERIOD_PS / 8;
  localparam longint APB_PERIOD_PS = 5000;
  localparam longint APB_DRIVE_PS = 200;
  localparam longint APB_SAMPLE_PS = 100;
  localparam int APB_TIMEOUT = 16;
  localparam int LINE_CYCLES = 8224;
  localparam int LINE_SLOTS = 8192;
  localparam int LAST_COLUMN = 4095;
  localparam int LINE_PIXELS = 3840;
  localparam int RESET_CYCLES = 16;
  // Start the first line at a fixed time, which leaves room for the first set 3 us before its frame start
  localparam longint FIRST_TUSER_PS = 3_616_000;
  localparam int FIRST_TUSER_CYCLE = int'(FIRST_TUSER_PS / CORE_PERIOD_PS);
  localparam longint INTERVAL_PS = 2_000_000;
  localparam longint SETTLE_PS = 200_000;
  localparam int MAX_FRAMES = 40;
  localparam int MAX_SETS = 16;
  localparam logic [31:0] ID_VALUE = 32'h5649_5501;

  // A core period that is a multiple of 4 ps puts every core edge on an even picosecond. A first APB edge at an odd
  // picosecond, with hops of an even number of picoseconds, then keeps every copy's APB edges off the core edges, so
  // no synchronizer sample depends on the order of events within one time step. Any other period shifts the core
  // clock by half a picosecond, off the whole picoseconds of the APB edges, because whole-picosecond core edges
  // cannot miss them (at 833 ps each APB edge falls 1 ps later against the core clock than the one before). edge_ps()
  // then gives the whole picosecond just before the edge.
  localparam longint APB_FIRST_EDGE_PS = 1301;
  localparam realtime CORE_EDGE_OFFSET_PS = (CORE_PERIOD_PS % 4 == 0) ? 0.0 : 0.5;

  // Split case limits
  localparam int HOLD_LIMIT = 2000;
  localparam int SPLIT_TRIES = 4;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] FACTOR_START_ADDRESS = 12'h004;
  localparam logic [11:0] FACTOR_STEP_ADDRESS = 12'h008;
  localparam logic [11:0] DEPTH_TOL_ADDRESS = 12'h00C;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS = 12'h014;

  typedef enum int {AFTER_START, BEFORE_NEXT, SOFTWARE_RULE, SPLIT_AT_EDGE} case_kind_t;

  typedef struct {
    string      name;
    case_kind_t kind;
    bit         informative;
    int         id;
    longint     done_ps;
  } commit_case_t;

  // Shared core side
  logic        core_clk;
  logic        s0_axis_tvalid;
  logic [47:0] s0_axis_tdata;
  logic        s0_axis_tuser;
  logic        s0_axis_tlast;
  logic        s1_axis_tvalid;
  logic [47:0] s1_axis_tdata;
  logic        s1_axis_tuser;
  logic        s1_axis_tlast;

  // Pins of each copy
  logic        apb_pclk_in     [COPIES];
  logic        apb_pclk_out    [COPIES];
  logic        apb_presetn_in  [COPIES];
  logic        apb_presetn_out [COPIES];
  logic        frame_rstn_in   [COPIES];
  logic        frame_rstn_out  [COPIES];
  logic [3:0]  apb_psel_in     [COPIES];
  logic [3:0]  apb_psel_out    [COPIES];
  logic        apb_penable_in  [COPIES];
  logic        apb_penable_out [COPIES];
  logic        apb_pwrite_in   [COPIES];
  logic        apb_pwrite_out  [COPIES];
  logic [11:0] apb_paddr_in    [COPIES];
  logic [11:0] apb_paddr_out   [COPIES];
  logic [31:0] apb_pwdata_in   [COPIES];
  logic [31:0] apb_pwdata_out  [COPIES];
  logic [31:0] apb_prdata_in   [COPIES];
  logic [31:0] apb_prdata_out  [COPIES];
  logic        apb_pready_in   [COPIES];
  logic        apb_pready_out  [COPIES];
  logic        apb_pslverr_in  [COPIES];
  logic        apb_pslverr_out [COPIES];
  logic [51:0] forward_in      [COPIES];
  logic [51:0] forward_out     [COPIES];
  logic [33:0] return_in       [COPIES];
  logic [33:0] return_out      [COPIES];

  // Internal state of each copy, read through the hierarchy
  logic        frame_start_seen [COPIES];
  logic [35:0] active_set       [COPIES];
  logic [15:0] core_frame_count [COPIES];
  logic        request_first    [COPIES];
  logic        request_seen     [COPIES];
  logic        output_valid     [COPIES];

  // Hop delays at the upper ends of the budget: 150 ps clock feedthrough at SS, 50 ps lag of every forward output
  // on top of it, 400 ps a return hop
  realtime clock_hop_ns = 0.150;
  realtime forward_lag_ns = 0.050;
  realtime return_hop_ns = 0.400;

  // Stack the copies
  for (genvar k = 0; k < COPIES; k++) begin : stack
    logic [7:0] scan_out;
    logic       m_axis_tvalid;
    logic [31:0] m_axis_tdata;
    logic       m_axis_tuser;
    logic       m_axis_tlast;

    viu u_viu (
      .core_clk        (core_clk),
      .s0_axis_tvalid  (s0_axis_tvalid),
      .s0_axis_tdata   (s0_axis_tdata),
      .s0_axis_tuser   (s0_axis_tuser),
      .s0_axis_tlast   (s0_axis_tlast),
      .s1_axis_tvalid  (s1_axis_tvalid),
      .s1_axis_tdata   (s1_axis_tdata),
      .s1_axis_tuser   (s1_axis_tuser),
      .s1_axis_tlast   (s1_axis_tlast),
      .m_axis_tvalid   (m_axis_tvalid),
      .m_axis_tdata    (m_axis_tdata),
      .m_axis_tuser    (m_axis_tuser),
      .m_axis_tlast    (m_axis_tlast),
      .scan_en         (1'b0),
      .test_mode       (1'b0),
      .scan_in         (8'd0),
      .scan_out        (scan_out),
      .apb_pclk_in     (apb_pclk_in[k]),
      .apb_pclk_out    (apb_pclk_out[k]),
      .apb_presetn_in  (apb_presetn_in[k]),
      .apb_presetn_out (apb_presetn_out[k]),
      .frame_rstn_in   (frame_rstn_in[k]),
      .frame_rstn_out  (frame_rstn_out[k]),
      .apb_psel_in     (apb_psel_in[k]),
      .apb_psel_out    (apb_psel_out[k]),
      .apb_penable_in  (apb_penable_in[k]),
      .apb_penable_out (apb_penable_out[k]),
      .apb_pwrite_in   (apb_pwrite_in[k]),
      .apb_pwrite_out  (apb_pwrite_out[k]),
      .apb_paddr_in    (apb_paddr_in[k]),
      .apb_paddr_out   (apb_paddr_out[k]),
      .apb_pwdata_in   (apb_pwdata_in[k]),
      .apb_pwdata_out  (apb_pwdata_out[k]),
      .apb_prdata_in   (apb_prdata_in[k]),
      .apb_prdata_out  (apb_prdata_out[k]),
      .apb_pready_in   (apb_pready_in[k]),
      .apb_pready_out  (apb_pready_out[k]),
      .apb_pslverr_in  (apb_pslverr_in[k]),
      .apb_pslverr_out (apb_pslverr_out[k])
    );

    // Bundle the pins that cross an abutment
    assign forward_out[k] = {apb_presetn_out[k], frame_rstn_out[k], apb_psel_out[k], apb_penable_out[k],
                             apb_pwrite_out[k], apb_paddr_out[k], apb_pwdata_out[k]};
    assign return_out[k] = {apb_prdata_out[k], apb_pready_out[k], apb_pslverr_out[k]};
    assign {apb_prdata_in[k], apb_pready_in[k], apb_pslverr_in[k]} = return_in[k];

    if (k > 0) begin : below
      assign {apb_presetn_in[k], frame_rstn_in[k], apb_psel_in[k], apb_penable_in[k], apb_pwrite_in[k],
              apb_paddr_in[k], apb_pwdata_in[k]} = forward_in[k];

      // Delay each hop as a transport delay, so that every change arrives
      // Each change gets a process of its own, because Verilator holds an intra-assignment delay in the process and
      // would miss a change that comes within the delay.
      task automatic deliver_clock(input logic value);
        #(clock_hop_ns) apb_pclk_in[k] = value;
      endtask

      task automatic deliver_forward(input logic [51:0] value);
        #(clock_hop_ns + forward_lag_ns) forward_in[k] = value;
      endtask

      initial forever begin
        @(apb_pclk_out[k-1]);
        fork
          deliver_clock(apb_pclk_out[k-1]);
        join_none
      end

      initial forever begin
        @(forward_out[k-1]);
        fork
          deliver_forward(forward_out[k-1]);
        join_none
      end
    end

    if (k < COPIES - 1) begin : above
      task automatic deliver_return(input logic [33:0] value);
        #(return_hop_ns) return_in[k] = value;
      endtask

      initial forever begin
        @(return_out[k+1]);
        fork
          deliver_return(return_out[k+1]);
        join_none
      end
    end else begin : bottom
      initial return_in[k] = '0;
    end

    // Watch the frame start and the active set
    assign frame_start_seen[k] = u_viu.frame_start;
    assign active_set[k] = {u_viu.factor_start, u_viu.factor_step, u_viu.depth_tol};
    assign core_frame_count[k] = u_viu.frame_count;
    assign request_first[k] = u_viu.u_cdc.config_request_sync.first_stage;
    assign request_seen[k] = u_viu.u_cdc.config_request_seen;
    assign output_valid[k] = m_axis_tvalid;
  end

  // Bus master at the top of copy 0
  logic [3:0]  master_psel;
  logic        master_penable;
  logic        master_pwrite;
  logic [11:0] master_paddr;
  logic [31:0] master_pwdata;
  logic        chip_presetn;
  logic        chip_frame_rstn;

  assign apb_presetn_in[0] = chip_presetn;
  assign frame_rstn_in[0] = chip_frame_rstn;
  assign apb_psel_in[0] = master_psel;
  assign apb_penable_in[0] = master_penable;
  assign apb_pwrite_in[0] = master_pwrite;
  assign apb_paddr_in[0] = master_paddr;
  assign apb_pwdata_in[0] = master_pwdata;

  // Run state
  int      errors;
  int      core_cycle = -1;
  int      frames_sent;
  int      frames_seen;
  int      extra_blanking [MAX_FRAMES + 2];
  logic [35:0] set_value [MAX_SETS];
  int      set_count;
  int      load_frame [COPIES][MAX_SETS];
  int      last_set [COPIES];
  bit      finished;
  int      output_beats [COPIES];
  bit      hold_line;
  bit      hold_armed;
  bit      hold_dropped;
  bit      hold_split;
  int      hold_cycles;
  logic [3:0] commit_select;
  longint  time_limit_ps;

  // Cases written and not yet judged, and the results
  commit_case_t open_cases [$];
  string        result_name [$];
  string        result_text [$];

  // Report a failure
  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f us: %s", now_ps() / 1.0e6, text);
  endfunction

  // Convert times
  // Copy $realtime to a variable before scaling it, because Verilator 5.046 scales it wrongly inside an expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction

  function automatic longint edge_ps(int cycle);
    return CORE_FIRST_EDGE_PS + longint'(cycle) * CORE_PERIOD_PS;
  endfunction

  // The core takes tuser in the port register one edge after the bench drives it, and the frame start acts at the
  // next edge.
  function automatic int tuser_cycle(int frame);
    int cycle = FIRST_TUSER_CYCLE;
    for (int n = 1; n < frame; n++) cycle += LINE_CYCLES + extra_blanking[n];
    return cycle;
  endfunction

  function automatic longint frame_ps(int frame);
    return edge_ps(tuser_cycle(frame) + 2);
  endfunction

  function automatic int next_frame_after(longint time_ps);
    int frame = 1;
    while (frame_ps(frame) <= time_ps) frame++;
    return frame;
  endfunction

  function automatic longint apb_edge_at_or_before(longint time_ps);
    return APB_FIRST_EDGE_PS + ((time_ps - APB_FIRST_EDGE_PS) / APB_PERIOD_PS) * APB_PERIOD_PS;
  endfunction

  function automatic int set_id(logic [35:0] value);
    for (int id = 0; id < set_count; id++) if (set_value[id] == value) return id;
    return -1;
  endfunction

  // Drive the clocks
  initial begin
    core_clk = 0;
    #((CORE_FIRST_EDGE_PS + CORE_EDGE_OFFSET_PS) / 1000.0);
    forever begin
      core_clk = 1;
      #((CORE_PERIOD_PS / 2) / 1000.0);
      core_clk = 0;
      #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin
    apb_pclk_in[0] = 0;
    #(APB_FIRST_EDGE_PS / 1000.0);
    forever begin
      apb_pclk_in[0] = 1;
      #((APB_PERIOD_PS / 2) / 1000.0);
      apb_pclk_in[0] = 0;
      #((APB_PERIOD_PS - APB_PERIOD_PS / 2) / 1000.0);
    end
  end

  // Hold the next line until copy 0 has seen a configuration request at the last core edge and copy 3 has not
  // A line started in this cycle has its frame start two edges later, which copy 0's synchronizer reaches in time
  // and copy 3's misses by one cycle. A COMMIT after the first one first drops the request and raises it again, so
  // the hold waits for the drop before it watches for the rise.
  task automatic hold_next_line();
    if (hold_armed && !request_seen[0]) hold_dropped = 1;
    hold_split = hold_dropped && request_first[0] && !request_seen[0] && !request_first[COPIES-1];
    hold_cycles++;
    if (hold_split || (hold_dropped && request_seen[0]) || hold_cycles > HOLD_LIMIT) begin
      if (hold_cycles > HOLD_LIMIT) fail("the held line was never released");
      hold_line = 0;
      if (hold_split)
        $display("line %0d released after %0d held cycles, copy 0 has the request and copy 3 has not",
                 frames_sent + 1, hold_cycles);
      else
        $display("line %0d released after %0d held cycles, copy 0 has the request", frames_sent + 1, hold_cycles);
    end else begin
      extra_blanking[frames_sent]++;
    end
  endtask

  // Send one line a frame on both streams
  task automatic drive_streams();
    int line_start;
    int slot;
    int column;
    logic [47:0] pixel;

    s0_axis_tvalid = 0;
    s0_axis_tuser = 0;
    s0_axis_tlast = 0;
    s1_axis_tvalid = 0;
    s1_axis_tuser = 0;
    s1_axis_tlast = 0;
    s0_axis_tdata = '0;
    s1_axis_tdata = '0;
    if (hold_line && core_cycle == tuser_cycle(frames_sent + 1)) hold_next_line();
    if (core_cycle == tuser_cycle(frames_sent + 1)) frames_sent++;
    if (frames_sent == 0) return;
    line_start = tuser_cycle(frames_sent);
    slot = core_cycle - line_start;
    if (slot < LINE_SLOTS) begin
      column = slot / 2;
      pixel = {6'd0, 12'h080, 10'(column * 3), 10'(column * 5), 10'(column)};
      if (slot % 2 == 0) begin
        s0_axis_tvalid = 1;
        s0_axis_tdata = pixel;
        s0_axis_tuser = (column == 0);
        s0_axis_tlast = (column == LAST_COLUMN);
      end else begin
        s1_axis_tvalid = 1;
        s1_axis_tdata = pixel ^ 48'h0000_0155_5555;
        s1_axis_tlast = (column == LAST_COLUMN);
      end
    end
  endtask

  // Watch every copy once a cycle, at the falling core edge
  // Sampling halfway between rising edges reads what the last edge left and what the next edge will act on, so
  // the result does not depend on how a simulator orders the processes of one edge.
  logic [COPIES-1:0] start_next;
  logic [35:0]       previous_set [COPIES];

  task automatic watch_copies();
    logic [COPIES-1:0] acted;
    int                id;

    acted = start_next;
    for (int k = 0; k < COPIES; k++) begin
      start_next[k] = frame_start_seen[k];
      if (output_valid[k] === 1'b1) output_beats[k]++;
    end
    if (core_cycle < RESET_CYCLES + 4) begin
      for (int k = 0; k < COPIES; k++) previous_set[k] = active_set[k];
      return;
    end

    // Check that every copy starts its frames on the same edge as the streams ask
    if (acted != '0 && acted != '1) fail($sformatf("frame start in copies %b only", acted));
    if (acted != '0) begin
      frames_seen++;
      if (core_cycle != tuser_cycle(frames_seen) + 2)
        fail($sformatf("frame %0d started at cycle %0d, expected %0d", frames_seen, core_cycle,
                       tuser_cycle(frames_seen) + 2));
    end

    // Record which set each copy loads, and allow a change only at a frame start
    // Every copy has sent the whole output line of the frame before by the next frame start.
    for (int k = 0; k < COPIES; k++) begin
      if (acted[k] && output_beats[k] != LINE_PIXELS * (frames_seen - 1))
        fail($sformatf("copy %0d sent %0d output pixels before frame %0d", k, output_beats[k], frames_seen));
      if (acted[k] && core_frame_count[k] != 16'(frames_seen))
        fail($sformatf("copy %0d counts frame %0d at frame start %0d", k, core_frame_count[k], frames_seen));
      if (active_set[k] !== previous_set[k]) begin
        id = set_id(active_set[k]);
        if (!acted[k]) fail($sformatf("copy %0d changed its active set outside a frame start", k));
        if (id < 0) fail($sformatf("copy %0d loaded an unknown set %h", k, active_set[k]));
        else begin
          load_frame[k][id] = frames_seen;
          last_set[k] = id;
        end
      end
      previous_set[k] = active_set[k];
    end
    if (acted != '0)
      $display("frame %0d at %0.3f us: active sets %0d %0d %0d %0d, core frame counts %0d %0d %0d %0d", frames_seen,
               edge_ps(core_cycle) / 1.0e6, last_set[0], last_set[1], last_set[2], last_set[3],
               core_frame_count[0], core_frame_count[1], core_frame_count[2], core_frame_count[3]);
  endtask

  initial begin
    start_next = '0;
    forever begin
      @(posedge core_clk);
      core_cycle++;
      #(CORE_DRIVE_PS / 1000.0);
      if (core_cycle == RESET_CYCLES) chip_frame_rstn = 1;
      drive_streams();
      @(negedge core_clk);
      watch_copies();
    end
  end

  task automatic wait_until(longint time_ps);
    if (time_ps > now_ps()) #((time_ps - now_ps()) / 1000.0);
  endtask

  // Run one APB transfer from the master
  // The master drives 200 ps after its clock edge and samples 100 ps before it, away from the edge itself.
  task automatic apb_transfer(input logic [3:0] select, input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data, output longint done_ps);
    longint master_edge_ps;
    int     waited;
    bit     ready;
    string  access_name;

    master_edge_ps = apb_edge_at_or_before(now_ps()) + APB_PERIOD_PS;
    wait_until(master_edge_ps + APB_DRIVE_PS);
    master_psel = select;
    master_penable = 0;
    master_pwrite = write;
    master_paddr = address;
    master_pwdata = write ? data : 32'd0;

    master_edge_ps += APB_PERIOD_PS;
    wait_until(master_edge_ps + APB_DRIVE_PS);
    master_penable = 1;

    waited = 0;
    do begin
      master_edge_ps += APB_PERIOD_PS;
      wait_until(master_edge_ps - APB_SAMPLE_PS);
      ready = (apb_pready_out[0] === 1'b1);
      waited++;
    end while (!ready && waited < APB_TIMEOUT);
    read_data = apb_prdata_out[0];
    done_ps = master_edge_ps;
    access_name = "read";
    if (write) access_name = "write";
    if (!ready)
      fail($sformatf("no PREADY for %s of %03h with select %b", access_name, address, select));
    else if (apb_pslverr_out[0] !== 1'b0)
      fail($sformatf("PSLVERR on %s of %03h with select %b", access_name, address, select));

    wait_until(master_edge_ps + APB_DRIVE_PS);
    master_psel = '0;
    master_penable = 0;
  endtask

  task automatic apb_write(input logic [3:0] select, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    longint      unused_time;
    apb_transfer(select, 1, address, data, unused_data, unused_time);
  endtask

  task automatic apb_read(input int copy, input logic [11:0] address, output logic [31:0] data);
    longint unused_time;
    apb_transfer(4'(1 << copy), 0, address, 0, data, unused_time);
  endtask

  // Write a new set to all four copies and read it back from each
  task automatic program_set(output int id);
    logic [35:0] value;
    logic [31:0] data;

    id = set_count;
    value = {8'(16 * id + 3), 16'(37 * id + 5), 12'(12'h020 + id)};
    set_value[id] = value;
    set_count++;
    apb_write(4'hF, FACTOR_START_ADDRESS, {24'd0, value[35:28]});
    apb_write(4'hF, FACTOR_STEP_ADDRESS, {16'd0, value[27:12]});
    apb_write(4'hF, DEPTH_TOL_ADDRESS, {20'd0, value[11:0]});
    for (int k = 0; k < COPIES; k++) begin
      apb_read(k, FACTOR_START_ADDRESS, data);
      if (data[7:0] !== value[35:28]) fail($sformatf("copy %0d FACTOR_START reads %h after a broadcast", k, data));
      apb_read(k, FACTOR_STEP_ADDRESS, data);
      if (data[15:0] !== value[27:12]) fail($sformatf("copy %0d FACTOR_STEP reads %h after a broadcast", k, data));
      apb_read(k, DEPTH_TOL_ADDRESS, data);
      if (data[11:0] !== value[11:0]) fail($sformatf("copy %0d DEPTH_TOL reads %h after a broadcast", k, data));
    end
  endtask

  // Write COMMIT to every copy so that the transfer ends at or before a given time
  task automatic commit_by(longint end_ps, output longint done_ps);
    logic [31:0] unused_data;
    longint      setup_ps;

    setup_ps = apb_edge_at_or_before(end_ps - 3 * APB_PERIOD_PS);
    if (setup_ps <= now_ps()) fail("no time left to place a COMMIT");
    wait_until(setup_ps - APB_PERIOD_PS / 2);
    apb_transfer(commit_select, 1, COMMIT_ADDRESS, 32'd1, unused_data, done_ps);
  endtask

  // Read STATUS from every copy through its own select
  task automatic read_status(output logic [COPIES-1:0][15:0] count, output logic [COPIES-1:0] pending);
    logic [31:0] data;
    for (int k = 0; k < COPIES; k++) begin
      apb_read(k, STATUS_ADDRESS, data);
      count[k] = data[31:16];
      pending[k] = data[0];
    end
  endtask

  // Poll until no copy has a commit pending
  task automatic wait_commit_clear();
    logic [COPIES-1:0][15:0] count;
    logic [COPIES-1:0] pending;
    int                polls;
    do begin
      read_status(count, pending);
      polls++;
    end while (pending != '0 && polls < 2000);
    if (pending != '0) fail($sformatf("STATUS[0] still set in copies %b", pending));
  endtask

  // Hold STATUS to the frames sent, in every copy, well inside a frame
  task automatic check_status(input string name);
    logic [COPIES-1:0][15:0] count;
    logic [COPIES-1:0] pending;
    int                frame;

    frame = next_frame_after(now_ps()) - 1;
    if (frame < 1 || now_ps() < frame_ps(frame) + SETTLE_PS / 4) wait_until(frame_ps(frame) + SETTLE_PS / 4);
    read_status(count, pending);
    for (int k = 0; k < COPIES; k++)
      if (count[k] !== 16'(frames_sent) || count[k] !== 16'(frames_seen))
        fail($sformatf("%s: copy %0d STATUS shows frame count %0d, %0d frames sent", name, k, count[k], frames_sent));
    $display("%s: STATUS frame counts %0d %0d %0d %0d, %0d frames sent, pending %b", name, count[0], count[1],
             count[2], count[3], frames_sent, pending);
  endtask

  // Write one new set and its COMMIT at a chosen time
  task automatic start_case(input string name, input case_kind_t kind, input longint offset_ps, input bit informative);
    logic [COPIES-1:0][15:0] count;
    logic [COPIES-1:0][15:0] moved;
    logic [COPIES-1:0]       pending;
    logic [31:0]             unused_data;
    commit_case_t            entry;
    int                      frame;

    $display("case %s: start at %0.3f us", name, now_ps() / 1.0e6);
    entry.name = name;
    entry.kind = kind;
    entry.informative = informative;
    wait_commit_clear();
    program_set(entry.id);

    // Place the write
    case (kind)
      AFTER_START: begin
        frame = next_frame_after(now_ps()) - 1;
        if (frame < 1 || frame_ps(frame) + offset_ps < now_ps() + 100_000) frame++;
        commit_by(frame_ps(frame) + offset_ps, entry.done_ps);
      end
      BEFORE_NEXT: begin
        frame = next_frame_after(now_ps() + offset_ps + 100_000);
        commit_by(frame_ps(frame) - offset_ps, entry.done_ps);
      end
      SPLIT_AT_EDGE: begin
        frame = frames_sent + 1;
        hold_line = 1;
        hold_armed = 0;
        hold_dropped = 0;
        hold_split = 0;
        hold_cycles = 0;
        wait_until(edge_ps(tuser_cycle(frame)) + offset_ps);
        apb_transfer(commit_select, 1, COMMIT_ADDRESS, 32'd1, unused_data, entry.done_ps);
        hold_armed = 1;
        wait (!hold_line);
      end
      SOFTWARE_RULE: begin
        read_status(count, pending);
        do begin
          read_status(moved, pending);
        end while (moved[0] == count[0] || moved[1] == count[1] || moved[2] == count[2] || moved[3] == count[3]);
        if (pending != '0) fail($sformatf("STATUS[0] set in copies %b after the frame count moved", pending));
        apb_transfer(commit_select, 1, COMMIT_ADDRESS, 32'd1, unused_data, entry.done_ps);
      end
      default: ;
    endcase
    open_cases.push_back(entry);
  endtask

  // Judge the oldest open case by the frame each copy loaded its set at
  task automatic finish_case(output bit split);
    commit_case_t entry;
    int           frame;
    longint       gap_ps;
    bit           outside;
    bit           agree;
    bit           good;
    string        taken;
    string        verdict;
    string        place;

    entry = open_cases.pop_front();
    frame = next_frame_after(entry.done_ps);
    gap_ps = frame_ps(frame) - entry.done_ps;
    outside = gap_ps >= INTERVAL_PS;

    // Wait for the frame after the write, and for the one after it where the rule allows either
    wait_until(frame_ps(entry.informative ? frame + 1 : frame) + SETTLE_PS);

    // Compare the copies
    agree = 1;
    good = 1;
    taken = "";
    for (int k = 0; k < COPIES; k++) begin
      if (load_frame[k][entry.id] < 0) taken = {taken, " none"};
      else taken = {taken, $sformatf(" %0d", load_frame[k][entry.id])};
      if (load_frame[k][entry.id] != load_frame[0][entry.id]) agree = 0;
      if (load_frame[k][entry.id] != frame && !(entry.informative && load_frame[k][entry.id] == frame + 1)) good = 0;
    end
    if (entry.kind == SOFTWARE_RULE && !outside)
      fail($sformatf("%s: the software rule wrote COMMIT %0d ns before frame %0d", entry.name, gap_ps / 1000, frame));
    if (!entry.informative && !outside)
      fail($sformatf("%s: the write ended %0d ns before frame %0d, inside the interval", entry.name, gap_ps / 1000,
                     frame));
    if (!good && entry.informative)
      fail($sformatf("%s: set %0d taken at frames%s, expected %0d or %0d", entry.name, entry.id, taken, frame,
                     frame + 1));
    else if (!good)
      fail($sformatf("%s: set %0d taken at frames%s, expected %0d", entry.name, entry.id, taken, frame));

    // Record the result
    if (!good) verdict = "FAIL";
    else if (!entry.informative) verdict = "pass";
    else if (agree) verdict = "same frame, reported only";
    else verdict = "split, reported only";
    if (outside) place = "outside";
    else place = "inside";
    result_name.push_back(entry.name);
    result_text.push_back($sformatf("set %0d written %0.3f us before frame %0d (%s), copies took frames%s, %s",
                                    entry.id, gap_ps / 1.0e6, frame, place, taken, verdict));
    $display("case %s: %s", entry.name, result_text[$]);
    split = !agree;
    check_status(entry.name);
  endtask

  task automatic run_case(input string name, input case_kind_t kind, input longint offset_ps, input bit informative,
                          output bit split);
    start_case(name, kind, offset_ps, informative);
    finish_case(split);
  endtask

  // Stop a run that hangs
  initial begin
    if (!$value$plusargs("time_limit_us=%d", time_limit_ps)) time_limit_ps = 400;
    time_limit_ps *= 1_000_000;
    wait_until(time_limit_ps);
    if (!finished) begin
      fail("the run did not end within its time limit");
      $display("STACK COMMIT FAIL");
      $finish;
    end
  end

  // Run the cases
  initial begin
    logic [31:0] data;
    real         hop_ps;
    real         release_ps;
    bit          split;

    // Take the delays and the negative-run select from the command line
    if ($value$plusargs("clock_hop_ps=%f", hop_ps)) clock_hop_ns = hop_ps / 1000.0;
    if ($value$plusargs("forward_lag_ps=%f", hop_ps)) forward_lag_ns = hop_ps / 1000.0;
    if ($value$plusargs("return_hop_ps=%f", hop_ps)) return_hop_ns = hop_ps / 1000.0;
    if (!$value$plusargs("commit_select=%h", commit_select)) commit_select = 4'hF;

    // Refuse a zero hop, because Verilator moves a zero delay of a forked process to a later time
    if (clock_hop_ns < 0.001 || forward_lag_ns < 0.0 || return_hop_ns < 0.001)
      fail("the clock and return hops must be at least 1 ps, and the forward lag at least 0 ps");
    $display("viu_stack_tb: clock hop %0.0f ps, forward lag %0.0f ps, return hop %0.0f ps, COMMIT select %b",
             clock_hop_ns * 1000.0, forward_lag_ns * 1000.0, return_hop_ns * 1000.0, commit_select);
    $display("viu_stack_tb: core clock %0d ps, APB clock %0d ps, %0d cycles a frame of one line", CORE_PERIOD_PS,
             APB_PERIOD_PS, LINE_CYCLES);

    // Refuse a clock hop that can bring a lower copy's APB edges onto core edges
    // Copy k's APB edges lie k clock hops after copy 0's. They stay off the core edges only for a whole hop, and
    // for an even one when the core edges lie on even picoseconds.
    hop_ps = clock_hop_ns * 1000.0;
    if (hop_ps - $floor(hop_ps + 0.5) > 0.001 || $floor(hop_ps + 0.5) - hop_ps > 0.001 ||
        (CORE_EDGE_OFFSET_PS == 0.0 && longint'($floor(hop_ps + 0.5)) % 2 != 0))
      fail($sformatf("a clock hop of %0.1f ps can put a lower copy's APB edges on core edges", hop_ps));

    // Refuse forward delays that bring the core reset release of a lower copy onto one of its core edges
    for (int k = 1; k < COPIES; k++) begin
      release_ps = CORE_DRIVE_PS + k * (clock_hop_ns + forward_lag_ns) * 1000.0;
      release_ps -= CORE_PERIOD_PS * $floor(release_ps / CORE_PERIOD_PS);
      if (release_ps < 0.05 || release_ps > CORE_PERIOD_PS - 0.05)
        fail($sformatf("the core reset release reaches copy %0d on a core edge", k));
    end

    // Start from reset values
    for (int k = 0; k < COPIES; k++) begin
      last_set[k] = 0;
      for (int id = 0; id < MAX_SETS; id++) load_frame[k][id] = -1;
    end
    for (int n = 0; n < MAX_FRAMES + 2; n++) extra_blanking[n] = 0;
    set_value[0] = {8'h80, 16'h0000, 12'h010};
    set_count = 1;
    master_psel = '0;
    master_penable = 0;
    master_pwrite = 0;
    master_paddr = '0;
    master_pwdata = '0;
    chip_presetn = 1;
    chip_frame_rstn = 1;

    // Drop the resets just after time zero so that their assertion is an edge
    #0.001;
    chip_presetn = 0;
    chip_frame_rstn = 0;
    wait_until(APB_FIRST_EDGE_PS + 4 * APB_PERIOD_PS + APB_DRIVE_PS);
    chip_presetn = 1;
    wait_until(APB_FIRST_EDGE_PS + 8 * APB_PERIOD_PS);

    // Check that each select reaches its own copy
    for (int k = 0; k < COPIES; k++) begin
      apb_read(k, ID_ADDRESS, data);
      if (data !== ID_VALUE) fail($sformatf("copy %0d ID reads %h", k, data));
    end
    $display("ID read from all four copies at %0.3f us", now_ps() / 1.0e6);

    // Commit the first set before the first frame
    run_case("first_set", BEFORE_NEXT, 3_000_000, 0, split);

    // Commit outside the interval
    run_case("well_after_start", AFTER_START, 1_000_000, 0, split);
    run_case("three_us_before", BEFORE_NEXT, 3_000_000, 0, split);
    run_case("interval_edge", BEFORE_NEXT, INTERVAL_PS + 5_000, 0, split);

    // Follow the software rule twice, the second time while the first set is still pending
    start_case("software_rule", SOFTWARE_RULE, 0, 0);
    start_case("software_rule_pending", SOFTWARE_RULE, 0, 0);
    finish_case(split);
    finish_case(split);

    // Commit inside the interval, reported only
    // The split case moves its write by one APB cycle on each try, which moves the request against the core edges.
    run_case("inside_edge", BEFORE_NEXT, INTERVAL_PS - 5_000, 1, split);
    run_case("one_us_before", BEFORE_NEXT, 1_000_000, 1, split);
    for (int attempt = 0; attempt < SPLIT_TRIES; attempt++) begin
      run_case($sformatf("inside_split_%0d", attempt), SPLIT_AT_EDGE, 100_000 + attempt * APB_PERIOD_PS, 1, split);
      if (split) break;
    end

    // Report
    $display("STACK summary, %0d frames, %0d core cycles", frames_seen, core_cycle);
    foreach (result_name[i]) $display("STACK %-22s %s", result_name[i], result_text[i]);
    finished = 1;
    if (errors == 0) $display("STACK COMMIT PASS");
    else $display("STACK COMMIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
