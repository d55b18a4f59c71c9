// View interpolation unit

module viu #(
  parameter int NORM_LANES = 2
) (
  input  logic        core_clk,

  // Bits 47:42 of tdata, the view 1 tuser and the scan inputs are not read
  input  logic        s0_axis_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] s0_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s0_axis_tuser,
  input  logic        s0_axis_tlast,
  input  logic        s1_axis_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] s1_axis_tdata,
  input  logic        s1_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s1_axis_tlast,

  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        apb_pclk_in,
  output logic        apb_pclk_out,
  input  logic        apb_presetn_in,
  input  logic        frame_rstn_in,
  input  logic [3:0]  apb_psel_in,
  input  logic        apb_penable_in,
  input  logic        apb_pwrite_in,
  input  logic [11:0] apb_paddr_in,
  input  logic [31:0] apb_pwdata_in,
  output logic        apb_presetn_out,
  output logic        frame_rstn_out,
  output logic        apb_penable_out,
  output logic        apb_pwrite_out,
  output logic [11:0] apb_paddr_out,
  output logic [31:0] apb_pwdata_out,
  output logic [3:0]  apb_psel_out,
  input  logic [31:0] apb_prdata_in,
  input  logic        apb_pready_in,
  input  logic        apb_pslverr_in,
  output logic [31:0] apb_prdata_out,
  output logic        apb_pready_out,
  output logic        apb_pslverr_out
);

  // Output schedule
  // The view 0 entry of column j enters its lane in T + 12, and the pixel must leave in T + 24.
  localparam int NORMALIZE_LATENCY = 4;
  localparam int BLEND_LATENCY = 4;
  localparam int OUTPUT_DELAY = 24 - 12 - NORMALIZE_LATENCY - BLEND_LATENCY;

  logic                        core_reset;
  logic                        apb_reset;

  logic [31:0]                 own_prdata;
  logic                        own_pready;
  logic                        own_pslverr;
  logic [7:0]                  config_factor_start;
  logic [15:0]                 config_factor_step;
  logic [11:0]                 config_depth_tol;
  logic                        commit;
  logic                        commit_pending;
  logic [15:0]                 status_frame_count;
  logic [15:0]                 status_off_slot;
  logic [15:0]                 status_tlast_errors;
  logic [15:0]                 status_early_tuser;
  logic [7:0]                  factor_start;
  logic [15:0]                 factor_step;
  logic [11:0]                 depth_tol;

  logic                        running;
  logic                        line_start;
  logic                        frame_line;
  logic                        frame_start;
  logic [13:0]                 slot;
  logic [12:0]                 delayed_column;
  logic [28:0]                 accumulator;
  logic                        view0_pixel_valid;
  logic [41:0]                 view0_pixel;
  logic                        view1_pixel_valid;
  logic [41:0]                 view1_pixel;
  logic [15:0]                 frame_count;
  logic [15:0]                 off_slot_count;
  logic [15:0]                 tlast_error_count;
  logic [15:0]                 early_tuser_count;

  logic                        core_active;
  logic                        splat_clock;
  logic                        readout_clock;

  logic [3:0]                  view0_splat_valid;
  logic [3:0][5:0]             view0_splat_address;
  logic [3:0][4:0]             view0_splat_weight;
  logic [3:0][11:0]            view0_splat_red;
  logic [3:0][11:0]            view0_splat_green;
  logic [3:0][11:0]            view0_splat_blue;
  logic [11:0]                 view0_disparity;
  logic [12:0]                 view0_disparity_low;
  logic [12:0]                 view0_disparity_high;
  logic [3:0]                  view1_splat_valid;
  logic [3:0][5:0]             view1_splat_address;
  logic [3:0][4:0]             view1_splat_weight;
  logic [3:0][11:0]            view1_splat_red;
  logic [3:0][11:0]            view1_splat_green;
  logic [3:0][11:0]            view1_splat_blue;
  logic [11:0]                 view1_disparity;
  logic [12:0]                 view1_disparity_low;
  logic [12:0]                 view1_disparity_high;

  logic [3:0]                  view0_request_valid;
  logic [5:0]                  view0_request_address;
  logic [3:0]                  view1_request_valid;
  logic [5:0]                  view1_request_address;
  logic [3:0]                  view0_read_valid;
  logic [3:0][51:0]            view0_read_entry;
  logic [3:0]                  view1_read_valid;
  logic [3:0][51:0]            view1_read_entry;

  logic [NORM_LANES-1:0]       lane_valid;
  logic [NORM_LANES-1:0][51:0] lane_entry;
  logic [NORM_LANES-1:0]       lane_view1;
  logic [7:0]                  factor;
  logic                        line_first;
  logic                        frame_first;
  logic                        line_last;

  logic [NORM_LANES-1:0]       normal_valid;
  logic [NORM_LANES-1:0]       normal_empty;
  logic [NORM_LANES-1:0][9:0]  normal_red;
  logic [NORM_LANES-1:0][9:0]  normal_green;
  logic [NORM_LANES-1:0][9:0]  normal_blue;
  logic [NORM_LANES-1:0]       normal_view1;

  logic                        blend_valid;
  logic [31:0]                 blend_data;
  logic                        blend_user;
  logic                        blend_last;
  logic [OUTPUT_DELAY-1:0]     delayed_valid;
  logic [OUTPUT_DELAY-1:0]     delayed_user;
  logic [OUTPUT_DELAY-1:0]     delayed_last;
  logic [31:0]                 delayed_data [OUTPUT_DELAY];

  // Pass the APB request and the resets to the copy below
  assign apb_pclk_out = apb_pclk_in;
  assign apb_presetn_out = apb_presetn_in;
  assign frame_rstn_out = frame_rstn_in;
  assign apb_penable_out = apb_penable_in;
  assign apb_pwrite_out = apb_pwrite_in;
  assign apb_paddr_out = apb_paddr_in;
  assign apb_pwdata_out = apb_pwdata_in;
  assign apb_psel_out = {apb_psel_in[0], apb_psel_in[3:1]};

  // Merge this copy into the return chain
  assign apb_prdata_out = apb_prdata_in | own_prdata;
  assign apb_pready_out = apb_pready_in | own_pready;
  assign apb_pslverr_out = apb_pslverr_in | own_pslverr;

  // Leave the scan outputs to the stitched chains
  assign scan_out = 8'd0;

  // Synchronize the resets
  viu_reset_sync u_core_reset_sync (
    .clock      (core_clk),
    .reset_n_in (frame_rstn_in),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  viu_reset_sync u_apb_reset_sync (
    .clock      (apb_pclk_in),
    .reset_n_in (apb_presetn_in),
    .test_mode  (test_mode),
    .reset      (apb_reset)
  );

  // Hold the configuration on the APB side
  viu_regs u_regs (
    .apb_clock      (apb_pclk_in),
    .reset          (apb_reset),
    .scan_enable    (scan_en),
    .psel           (apb_psel_in[0]),
    .penable        (apb_penable_in),
    .pwrite         (apb_pwrite_in),
    .paddr          (apb_paddr_in),
    .pwdata         (apb_pwdata_in),
    .own_prdata     (own_prdata),
    .own_pready     (own_pready),
    .own_pslverr    (own_pslverr),
    .factor_start   (config_factor_start),
    .factor_step    (config_factor_step),
    .depth_tol      (config_depth_tol),
    .commit         (commit),
    .commit_pending (commit_pending),
    .frame_count    (status_frame_count),
    .off_slot       (status_off_slot),
    .tlast_errors   (status_tlast_errors),
    .early_tuser    (status_early_tuser)
  );

  // Cross the configuration and the status between the clocks
  viu_cdc u_cdc (
    .apb_clock           (apb_pclk_in),
    .apb_reset           (apb_reset),
    .scan_enable         (scan_en),
    .commit              (commit),
    .factor_start        (config_factor_start),
    .factor_step         (config_factor_step),
    .depth_tol           (config_depth_tol),
    .commit_pending      (commit_pending),
    .status_frame_count  (status_frame_count),
    .status_off_slot     (status_off_slot),
    .status_tlast_errors (status_tlast_errors),
    .status_early_tuser  (status_early_tuser),
    .core_clock          (core_clk),
    .core_reset          (core_reset),
    .frame_start         (frame_start),
    .active_factor_start (factor_start),
    .active_factor_step  (factor_step),
    .active_depth_tol    (depth_tol),
    .frame_count         (frame_count),
    .off_slot            (off_slot_count),
    .tlast_errors        (tlast_error_count),
    .early_tuser         (early_tuser_count)
  );

  // Take the streams onto the timebase
  viu_input u_input (
    .clock             (core_clk),
    .reset             (core_reset),
    .view0_valid       (s0_axis_tvalid),
    .view0_data        (s0_axis_tdata[41:0]),
    .view0_user        (s0_axis_tuser),
    .view0_last        (s0_axis_tlast),
    .view1_valid       (s1_axis_tvalid),
    .view1_data        (s1_axis_tdata[41:0]),
    .view1_last        (s1_axis_tlast),
    .factor_start      (factor_start),
    .factor_step       (factor_step),
    .running           (running),
    .line_start        (line_start),
    .frame_line        (frame_line),
    .frame_start       (frame_start),
    .slot              (slot),
    .delayed_column    (delayed_column),
    .accumulator       (accumulator),
    .view0_pixel_valid (view0_pixel_valid),
    .view0_pixel       (view0_pixel),
    .view1_pixel_valid (view1_pixel_valid),
    .view1_pixel       (view1_pixel),
    .frame_count       (frame_count),
    .off_slot_count    (off_slot_count),
    .tlast_error_count (tlast_error_count),
    .early_tuser_count (early_tuser_count)
  );

  // Gate the splat and readout clocks outside lines
  // The reset opens both gates so that their synchronous resets act.
  assign core_active = running || core_reset;

  viu_clock_gate u_splat_clock_gate (
    .clock       (core_clk),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clock (splat_clock)
  );

  viu_clock_gate u_readout_clock_gate (
    .clock       (core_clk),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clock (readout_clock)
  );

  // Splat both views
  viu_splat #(
    .VIEW (0)
  ) u_splat_view0 (
    .clock           (splat_clock),
    .reset           (core_reset),
    .pixel_valid     (view0_pixel_valid),
    .pixel           (view0_pixel),
    .column          (delayed_column[11:0]),
    .accumulator     (accumulator),
    .factor_step     (factor_step),
    .depth_tolerance (depth_tol),
    .bank_valid      (view0_splat_valid),
    .bank_address    (view0_splat_address),
    .bank_weight     (view0_splat_weight),
    .bank_red        (view0_splat_red),
    .bank_green      (view0_splat_green),
    .bank_blue       (view0_splat_blue),
    .disparity       (view0_disparity),
    .disparity_low   (view0_disparity_low),
    .disparity_high  (view0_disparity_high)
  );

  viu_splat #(
    .VIEW (1)
  ) u_splat_view1 (
    .clock           (splat_clock),
    .reset           (core_reset),
    .pixel_valid     (view1_pixel_valid),
    .pixel           (view1_pixel),
    .column          (delayed_column[11:0]),
    .accumulator     (accumulator),
    .factor_step     (factor_step),
    .depth_tolerance (depth_tol),
    .bank_valid      (view1_splat_valid),
    .bank_address    (view1_splat_address),
    .bank_weight     (view1_splat_weight),
    .bank_red        (view1_splat_red),
    .bank_green      (view1_splat_green),
    .bank_blue       (view1_splat_blue),
    .disparity       (view1_disparity),
    .disparity_low   (view1_disparity_low),
    .disparity_high  (view1_disparity_high)
  );

  // Accumulate each view in its four banks
  for (genvar bank = 0; bank < 4; bank++) begin : view0_bank
    viu_bank u_bank (
      .clock                (core_clk),
      .reset                (core_reset),
      .scan_enable          (scan_en),
      .test_mode            (test_mode),
      .splat_valid          (view0_splat_valid[bank]),
      .splat_address        (view0_splat_address[bank]),
      .splat_disparity      (view0_disparity),
      .splat_disparity_low  (view0_disparity_low),
      .splat_disparity_high (view0_disparity_high),
      .splat_weight         (view0_splat_weight[bank]),
      .splat_red            (view0_splat_red[bank]),
      .splat_green          (view0_splat_green[bank]),
      .splat_blue           (view0_splat_blue[bank]),
      .readout_valid        (view0_request_valid[bank]),
      .readout_address      (view0_request_address),
      .read_valid           (view0_read_valid[bank]),
      .read_entry           (view0_read_entry[bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : view1_bank
    viu_bank u_bank (
      .clock                (core_clk),
      .reset                (core_reset),
      .scan_enable          (scan_en),
      .test_mode            (test_mode),
      .splat_valid          (view1_splat_valid[bank]),
      .splat_address        (view1_splat_address[bank]),
      .splat_disparity      (view1_disparity),
      .splat_disparity_low  (view1_disparity_low),
      .splat_disparity_high (view1_disparity_high),
      .splat_weight         (view1_splat_weight[bank]),
      .splat_red            (view1_splat_red[bank]),
      .splat_green          (view1_splat_green[bank]),
      .splat_blue           (view1_splat_blue[bank]),
      .readout_valid        (view1_request_valid[bank]),
      .readout_address      (view1_request_address),
      .read_valid           (view1_read_valid[bank]),
      .read_entry           (view1_read_entry[bank])
    );
  end

  // Read the finished columns out
  viu_readout #(
    .NORM_LANES (NORM_LANES)
  ) u_readout (
    .clock                 (readout_clock),
    .reset                 (core_reset),
    .line_start            (line_start),
    .frame_line            (frame_line),
    .slot                  (slot),
    .delayed_column        (delayed_column),
    .factor_start          (factor_start),
    .factor_step           (factor_step),
    .view0_request_valid   (view0_request_valid),
    .view0_request_address (view0_request_address),
    .view1_request_valid   (view1_request_valid),
    .view1_request_address (view1_request_address),
    .view0_read_valid      (view0_read_valid),
    .view0_read_entry      (view0_read_entry),
    .view1_read_valid      (view1_read_valid),
    .view1_read_entry      (view1_read_entry),
    .lane_valid            (lane_valid),
    .lane_entry            (lane_entry),
    .lane_view1            (lane_view1),
    .factor                (factor),
    .line_first            (line_first),
    .frame_first           (frame_first),
    .line_last             (line_last)
  );

  // Normalize each lane
  // The readout leaves out the disparity field, which the normalizer does not read.
  for (genvar lane = 0; lane < NORM_LANES; lane++) begin : normalize_lane
    viu_normalize #(
      .META_WIDTH (1)
    ) u_normalize (
      .clock     (readout_clock),
      .reset     (core_reset),
      .in_valid  (lane_valid[lane]),
      .in_entry  ({12'd0, lane_entry[lane]}),
      .in_meta   (lane_view1[lane]),
      .out_valid (normal_valid[lane]),
      .out_empty (normal_empty[lane]),
      .out_red   (normal_red[lane]),
      .out_green (normal_green[lane]),
      .out_blue  (normal_blue[lane]),
      .out_meta  (normal_view1[lane])
    );
  end

  // Blend the views
  // With one lane the view 1 beat and the view 0 beat of a column leave the lane in consecutive cycles.
  viu_blend u_blend (
    .clock         (readout_clock),
    .reset         (core_reset),
    .view1_valid   (normal_valid[NORM_LANES-1] && normal_view1[NORM_LANES-1]),
    .view1_empty   (normal_empty[NORM_LANES-1]),
    .view1_red     (normal_red[NORM_LANES-1]),
    .view1_green   (normal_green[NORM_LANES-1]),
    .view1_blue    (normal_blue[NORM_LANES-1]),
    .view0_valid   (normal_valid[0] && !normal_view1[0]),
    .view0_empty   (normal_empty[0]),
    .view0_red     (normal_red[0]),
    .view0_green   (normal_green[0]),
    .view0_blue    (normal_blue[0]),
    .factor        (factor),
    .line_first    (line_first),
    .frame_first   (frame_first),
    .line_last     (line_last),
    .m_axis_tvalid (blend_valid),
    .m_axis_tdata  (blend_data),
    .m_axis_tuser  (blend_user),
    .m_axis_tlast  (blend_last)
  );

  // Delay the stream to the fixed latency
  always_ff @(posedge readout_clock) begin
    if (core_reset) begin
      delayed_valid <= '0;
      delayed_user <= '0;
      delayed_last <= '0;
    end else begin
      delayed_valid <= {delayed_valid[OUTPUT_DELAY-2:0], blend_valid};
      delayed_user <= {delayed_user[OUTPUT_DELAY-2:0], blend_user};
      delayed_last <= {delayed_last[OUTPUT_DELAY-2:0], blend_last};
    end
  end

  always_ff @(posedge readout_clock) begin
    delayed_data[0] <= blend_data;
    for (int stage = 1; stage < OUTPUT_DELAY; stage++) begin
      delayed_data[stage] <= delayed_data[stage-1];
    end
  end

  assign m_axis_tvalid = delayed_valid[OUTPUT_DELAY-1];
  assign m_axis_tdata = delayed_data[OUTPUT_DELAY-1];
  assign m_axis_tuser = delayed_user[OUTPUT_DELAY-1];
  assign m_axis_tlast = delayed_last[OUTPUT_DELAY-1];

endmodule
