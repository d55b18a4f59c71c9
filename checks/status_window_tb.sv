// Status copy window after an APB reset
`timescale 1ns/1ps

module viu_status_window_tb;

  // Clocks and the reset placement
  // The release comes release_delay_ps after an APB edge (200 ps, as the main testbench drives it) and
  // release_phase_ps after the core edge of its cycle. The first APB edge is chosen to put it there.
  localparam int APB_PERIOD_PS = 5000;
  localparam int RESET_CYCLES = 32;
  localparam int ASSERT_EDGE = 50;
  localparam longint RELEASE_PS = 9_000_000;
  localparam int FIRST_TUSER = 400;
  localparam int SETTLE_CYCLES = 250;

  int period_ps;
  int core_high_ps;
  int core_low_ps;
  int core_drive_ps;
  int release_phase_ps;
  int release_delay_ps;
  int offset;
  int waiting;
  int release_cycle;
  int release_edge;
  int tuser_cycle;
  longint release_ps;
  longint apb_first_ps;

  int cycle = -RESET_CYCLES - 1;
  int apb_edge = -1;
  int request_cycle = -1;
  bit request_before;

  logic        core_clk = 1'b0;
  logic        apb_pclk_in = 1'b0;
  logic        frame_rstn_in = 1'b1;
  logic        apb_presetn_in = 1'b1;
  logic        s0_axis_tvalid = 1'b0;
  logic        s0_axis_tuser = 1'b0;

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
    .apb_psel_in     (4'd0),
    .apb_psel_out    (apb_psel_out),
    .apb_penable_in  (1'b0),
    .apb_penable_out (apb_penable_out),
    .apb_pwrite_in   (1'b0),
    .apb_pwrite_out  (apb_pwrite_out),
    .apb_paddr_in    (12'd0),
    .apb_paddr_out   (apb_paddr_out),
    .apb_pwdata_in   (32'd0),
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

  // Read the run and place the release
  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps)) period_ps = 904;
    if (!$value$plusargs("release_phase_ps=%d", release_phase_ps)) release_phase_ps = 0;
    if (!$value$plusargs("release_delay_ps=%d", release_delay_ps)) release_delay_ps = 200;
    if (!$value$plusargs("offset=%d", offset)) offset = 30;
    if (!$value$plusargs("waiting=%d", waiting)) waiting = 1;
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    core_drive_ps = period_ps / 8;

    // Find the core cycle of the release and the first APB edge that puts it at its phase
    release_cycle = int'((RELEASE_PS - core_low_ps) / period_ps) - RESET_CYCLES;
    release_ps = cycle_start_ps(release_cycle) + release_phase_ps;
    apb_first_ps = (release_ps - release_delay_ps) % APB_PERIOD_PS;
    if (apb_first_ps == 0) apb_first_ps = APB_PERIOD_PS;
    release_edge = int'((release_ps - release_delay_ps - apb_first_ps) / APB_PERIOD_PS);
    tuser_cycle = release_cycle + offset;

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

  // Drive the frame starts and find the copy request of the last one
  always @(posedge core_clk) begin
    cycle++;
    #(core_drive_ps * 1ps);
    if (cycle > tuser_cycle && request_cycle < 0 && dut.u_cdc.status_request && !request_before)
      request_cycle = cycle - tuser_cycle;
    request_before = dut.u_cdc.status_request;
    if (cycle == 0) begin
      frame_rstn_in = 1'b1;
      apb_presetn_in = 1'b1;
    end
    s0_axis_tvalid = (waiting && cycle == FIRST_TUSER) || cycle == tuser_cycle;
    s0_axis_tuser = s0_axis_tvalid;
    if (cycle == release_cycle + SETTLE_CYCLES) begin
      $display("RESULT period %0d delay %0d phase %0d offset %0d waiting %0d frame %0d request %0d", period_ps,
               release_delay_ps, int'(release_ps - cycle_start_ps(release_cycle)), offset, waiting,
               dut.u_cdc.status_frame_count, request_cycle);
      $finish;
    end
  end

  // Drive the APB reset
  always @(posedge apb_pclk_in) begin
    apb_edge++;
    #(release_delay_ps * 1ps);
    if (apb_edge == ASSERT_EDGE) apb_presetn_in = 1'b0;
    if (apb_edge == release_edge) apb_presetn_in = 1'b1;
  end

endmodule
