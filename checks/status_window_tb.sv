// Status copy window around an APB reset
`timescale 1ns/1ps

module viu_status_window_tb;

  // Clocks and the reset placement
  // The placed edge of the APB reset comes delay_ps after an APB edge (200 ps, as the main testbench drives it) and
  // phase_ps after the core edge of its cycle. The first APB edge is chosen to put it there. In the release sweep
  // the placed edge is the release of a reset that starts at a fixed APB edge. In the fall sweep it is the fall,
  // and the release follows a whole number of APB cycles later, at the same delay after its APB edge.
  localparam int APB_PERIOD_PS = 5000;
  localparam int RESET_CYCLES = 32;
  localparam int ASSERT_EDGE = 50;
  localparam longint RELEASE_PS = 9_000_000;
  localparam int FIRST_TUSER = 400;
  localparam int SETTLE_CYCLES = 250;
  localparam int FALL_CYCLE = 300;
  localparam int LONG_RESET_CYCLES = 8400;
  localparam int COMMIT_EDGE = 16;
  localparam int REQUEST_DELAY = 3;
  localparam logic [7:0] COMMITTED_START = 8'h5A;

  string  sweep;
  int     period_ps;
  int     core_high_ps;
  int     core_low_ps;
  int     core_drive_ps;
  int     phase_ps;
  int     delay_ps;
  int     offset;
  int     waiting;
  int     fall_cycle;
  int     release_cycle;
  int     assert_edge;
  int     release_edge;
  int     reset_length;
  int     follow;
  longint fall_ps;
  longint release_ps;
  longint first_release_ps;
  longint apb_first_ps;
  int     tuser_cycles[$];
  longint tuser_ps[$];

  int     cycle = -RESET_CYCLES - 1;
  int     apb_edge = -1;
  int     request_cycle = -1;
  bit     request_before;
  bit     pending;
  bit     copied_before;
  bit     copied_after;
  int     unknown_copies;
  longint latency_ps = -1;
  logic [15:0] copied_count = '0;

  logic        core_clk = 1'b0;
  logic        apb_pclk_in = 1'b0;
  logic        frame_rstn_in = 1'b1;
  logic        apb_presetn_in = 1'b1;
  logic        s0_axis_tvalid = 1'b0;
  logic        s0_axis_tuser = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable_in = 1'b0;
  logic        apb_pwrite_in = 1'b0;
  logic [11:0] apb_paddr_in = '0;
  logic [31:0] apb_pwdata_in = '0;

  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [7:0]  scan_out;
  logic        apb_pclk_out;
  logic        apb_presetn_out;
  logic        frame_rstn_out;
  logic [3:0]  apb_psel_out;
  logic        apb_penable_out;
  logic        apb_pwrite_out;
  logic [11:0] apb_paddr_out;
  logic [31:0] apb_pwdata_out;
  logic [31:0] apb_prdata_out;
  logic        apb_pready_out;
  logic        apb_pslverr_out;

  viu dut (
    .core_clk        (core_clk),
    .s0_axis_tvalid  (s0_axis_tvalid),
    .s0_axis_tdata   (48'd0),
    .s0_axis_tuser   (s0_axis_tuser),
    .s0_axis_tlast   (1'b0),
    .s1_axis_tvalid  (1'b0),
    .s1_axis_tdata   (48'd0),
    .s1_axis_tuser   (1'b0),
    .s1_axis_tlast   (1'b0),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .apb_pclk_in     (apb_pclk_in),
    .apb_pclk_out    (apb_pclk_out),
    .apb_presetn_in  (apb_presetn_in),
    .apb_presetn_out (apb_presetn_out),
    .frame_rstn_in   (frame_rstn_in),
    .frame_rstn_out  (frame_rstn_out),
    .apb_psel_in     ({3'd0, apb_psel}),
    .apb_psel_out    (apb_psel_out),
    .apb_penable_in  (apb_penable_in),
    .apb_penable_out (apb_penable_out),
    .apb_pwrite_in   (apb_pwrite_in),
    .apb_pwrite_out  (apb_pwrite_out),
    .apb_paddr_in    (apb_paddr_in),
    .apb_paddr_out   (apb_paddr_out),
    .apb_pwdata_in   (apb_pwdata_in),
    .apb_pwdata_out  (apb_pwdata_out),
    .apb_prdata_in   (32'd0),
    .apb_prdata_out  (apb_prdata_out),
    .apb_pready_in   (1'b0),
    .apb_pready_out  (apb_pready_out),
    .apb_pslverr_in  (1'b0),
    .apb_pslverr_out (apb_pslverr_out)
  );

  function automatic longint cycle_start_ps(int core_cycle);
    return longint'(core_low_ps) + longint'(core_cycle + RESET_CYCLES) * period_ps;
  endfunction

  function automatic int cycle_of(longint time_ps);
    return int'((time_ps - core_low_ps) / period_ps) - RESET_CYCLES;
  endfunction

  function automatic longint first_apb_edge_ps(longint edge_ps);
    longint first;
    first = edge_ps % APB_PERIOD_PS;
    return first == 0 ? APB_PERIOD_PS : first;
  endfunction

  // Read the run and place the reset
  initial begin
    if (!$value$plusargs("sweep=%s", sweep)) sweep = "release";
    if (!$value$plusargs("period_ps=%d", period_ps)) period_ps = 904;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    if (!$value$plusargs("delay_ps=%d", delay_ps)) delay_ps = 200;
    if (!$value$plusargs("offset=%d", offset)) offset = 30;
    if (!$value$plusargs("waiting=%d", waiting)) waiting = 1;
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    core_drive_ps = period_ps / 8;
    first_release_ps = cycle_start_ps(0) + core_drive_ps;

    if (sweep == "fall") begin
      // Place the fall, then a release late enough for a second frame start to follow the swept one
      // A release on a core edge would leave its cycle to the order of events, so the reset is lengthened.
      fall_cycle = FALL_CYCLE;
      fall_ps = cycle_start_ps(fall_cycle) + phase_ps;
      apb_first_ps = first_apb_edge_ps(fall_ps - delay_ps);
      assert_edge = int'((fall_ps - delay_ps - apb_first_ps) / APB_PERIOD_PS);
      reset_length = (LONG_RESET_CYCLES * period_ps + APB_PERIOD_PS - 1) / APB_PERIOD_PS;
      while ((fall_ps + longint'(reset_length) * APB_PERIOD_PS - core_low_ps) % period_ps == 0) reset_length++;
      release_ps = fall_ps + longint'(reset_length) * APB_PERIOD_PS;
      release_edge = assert_edge + reset_length;
      release_cycle = cycle_of(release_ps);

      // Put the second tuser where its copy request rises at the last core edge before the fifth APB edge after
      // the release, as the main testbench does, because a fault in the status handshake shows there
      follow = int'((release_ps - cycle_start_ps(release_cycle) + 5 * APB_PERIOD_PS - delay_ps + period_ps - 1) /
                    period_ps) - 1 - REQUEST_DELAY;
      tuser_cycles.push_back(fall_cycle + offset);
      tuser_cycles.push_back(release_cycle + follow);
    end else begin
      release_cycle = cycle_of(RELEASE_PS);
      release_ps = cycle_start_ps(release_cycle) + phase_ps;
      apb_first_ps = first_apb_edge_ps(release_ps - delay_ps);
      release_edge = int'((release_ps - delay_ps - apb_first_ps) / APB_PERIOD_PS);
      assert_edge = ASSERT_EDGE;
      fall_ps = apb_first_ps + longint'(assert_edge) * APB_PERIOD_PS + delay_ps;
      fall_cycle = cycle_of(fall_ps);
      follow = offset;
      if (waiting) tuser_cycles.push_back(FIRST_TUSER);
      tuser_cycles.push_back(release_cycle + offset);
    end

    #1ps;
    frame_rstn_in = 1'b0;
    apb_presetn_in = 1'b0;
  end

  // Run the clocks
  initial begin
    #1ps;
    #((core_low_ps - 1) * 1ps);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
      #(core_low_ps * 1ps);
    end
  end

  initial begin
    #1ps;
    #((apb_first_ps - 1) * 1ps);
    forever begin
      apb_pclk_in = 1'b1;
      #((APB_PERIOD_PS / 2) * 1ps);
      apb_pclk_in = 1'b0;
      #((APB_PERIOD_PS - APB_PERIOD_PS / 2) * 1ps);
    end
  end

  // Write one register
  // PREADY is sampled at the falling edge, away from the edge that the slave updates it on.
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk_in);
    #(delay_ps * 1ps);
    apb_psel = 1'b1;
    apb_pwrite_in = 1'b1;
    apb_paddr_in = address;
    apb_pwdata_in = data;
    @(posedge apb_pclk_in);
    #(delay_ps * 1ps);
    apb_penable_in = 1'b1;
    do @(negedge apb_pclk_in); while (!apb_pready_out);
    @(posedge apb_pclk_in);
    #(delay_ps * 1ps);
    apb_psel = 1'b0;
    apb_penable_in = 1'b0;
    apb_pwrite_in = 1'b0;
  endtask

  // Commit a set before the fall so that it is on its way when the reset comes
  initial begin
    #1ps;
    if (sweep == "fall") begin
      while (apb_edge < COMMIT_EDGE) @(posedge apb_pclk_in);
      apb_write(12'h004, {24'd0, COMMITTED_START});
      apb_write(12'h010, 32'd0);
    end
  end

  // Drive the frame starts and find the copy request of the last one
  always @(posedge core_clk) begin
    cycle++;
    #(core_drive_ps * 1ps);
    if (cycle > tuser_cycles[$] && request_cycle < 0 && dut.u_cdc.status_request && !request_before)
      request_cycle = cycle - tuser_cycles[$];
    request_before = dut.u_cdc.status_request;
    if (cycle == 0) begin
      frame_rstn_in = 1'b1;
      apb_presetn_in = 1'b1;
    end
    s0_axis_tvalid = 1'b0;
    foreach (tuser_cycles[i]) if (cycle == tuser_cycles[i]) s0_axis_tvalid = 1'b1;
    s0_axis_tuser = s0_axis_tvalid;
    if (s0_axis_tvalid) tuser_ps.push_back(cycle_start_ps(cycle));
    if (cycle == release_cycle + SETTLE_CYCLES) begin
      $write("RESULT period %0d sweep %s delay %0d phase %0d offset %0d waiting %0d release %0d follow %0d ", period_ps,
             sweep, delay_ps, int'((sweep == "fall") ? fall_ps - cycle_start_ps(fall_cycle) :
                                                       release_ps - cycle_start_ps(release_cycle)),
             offset, waiting, int'(release_ps - cycle_start_ps(release_cycle)), follow);
      $display("frame %0d request %0d pending %0d loaded %0d before %0d after %0d starts %0d unknown %0d latency %0d",
               dut.u_cdc.status_frame_count, request_cycle, pending, dut.u_cdc.active_factor_start == COMMITTED_START,
               copied_before, copied_after, dut.u_input.frame_count, unknown_copies, latency_ps);
      $finish;
    end
  end

  // Drive the APB reset
  always @(posedge apb_pclk_in) begin
    apb_edge++;
    #(delay_ps * 1ps);
    if (apb_edge == assert_edge) begin
      apb_presetn_in = 1'b0;
      pending = dut.u_cdc.config_request && !dut.u_cdc.config_loaded;
    end
    if (apb_edge == release_edge) apb_presetn_in = 1'b1;
  end

  // Time each copy from the later of its tuser and the last release
  // A tuser counts from the start of the core cycle that carries it, one cycle before the edge that takes it. The
  // frame count of a copy names the tuser that made it, and every copy lands on an APB edge.
  always @(posedge apb_pclk_in) begin
    longint copy_ps;
    longint start_ps;
    #1ps;
    if (dut.u_cdc.status_frame_count != copied_count) begin
      copied_count = dut.u_cdc.status_frame_count;
      copy_ps = apb_first_ps + longint'(apb_edge) * APB_PERIOD_PS;
      if (copied_count > tuser_ps.size()) begin
        unknown_copies++;
      end else if (copied_count != 0) begin
        start_ps = copy_ps > release_ps ? release_ps : first_release_ps;
        if (tuser_ps[copied_count - 1] > start_ps) start_ps = tuser_ps[copied_count - 1];
        if (copy_ps - start_ps > latency_ps) latency_ps = copy_ps - start_ps;
      end
      if (copied_count == 1 && copy_ps < fall_ps) copied_before = 1'b1;
      if (copied_count == 1 && copy_ps > release_ps) copied_after = 1'b1;
    end
  end

endmodule
