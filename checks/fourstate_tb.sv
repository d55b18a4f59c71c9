// Four-state reset check
`timescale 1ns/1ps

module viu_fourstate_tb;

  // Clocks and reset lengths
  // The script sets the core half period from the design description.
  parameter real CORE_HALF_NS = 0.452;
  localparam real APB_HALF_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_CORE_CYCLES = 200;
  localparam int OUTPUT_COUNT = 15;
  localparam logic [31:0] ID_VALUE = 32'h5649_5501;

  logic        core_clk = 1'b0;
  logic        apb_pclk_in = 1'b0;
  logic        frame_rstn_in = 1'bx;
  logic        apb_presetn_in = 1'bx;
  logic        s0_axis_tvalid = 1'b0;
  logic [47:0] s0_axis_tdata = 'x;
  logic        s0_axis_tuser = 1'b0;
  logic        s0_axis_tlast = 1'b0;
  logic        s1_axis_tvalid = 1'b0;
  logic [47:0] s1_axis_tdata = 'x;
  logic        s1_axis_tuser = 1'b0;
  logic        s1_axis_tlast = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [3:0]  apb_psel_in = 4'd0;
  logic        apb_penable_in = 1'b0;
  logic        apb_pwrite_in = 1'b0;
  logic [11:0] apb_paddr_in = 12'd0;
  logic [31:0] apb_pwdata_in = 32'd0;
  logic [31:0] apb_prdata_in = 32'd0;
  logic        apb_pready_in = 1'b0;
  logic        apb_pslverr_in = 1'b0;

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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .apb_pclk_in     (apb_pclk_in),
    .apb_pclk_out    (apb_pclk_out),
    .apb_presetn_in  (apb_presetn_in),
    .frame_rstn_in   (frame_rstn_in),
    .apb_psel_in     (apb_psel_in),
    .apb_penable_in  (apb_penable_in),
    .apb_pwrite_in   (apb_pwrite_in),
    .apb_paddr_in    (apb_paddr_in),
    .apb_pwdata_in   (apb_pwdata_in),
    .apb_presetn_out (apb_presetn_out),
    .frame_rstn_out  (frame_rstn_out),
    .apb_penable_out (apb_penable_out),
    .apb_pwrite_out  (apb_pwrite_out),
    .apb_paddr_out   (apb_paddr_out),
    .apb_pwdata_out  (apb_pwdata_out),
    .apb_psel_out    (apb_psel_out),
    .apb_prdata_in   (apb_prdata_in),
    .apb_pready_in   (apb_pready_in),
    .apb_pslverr_in  (apb_pslverr_in),
    .apb_prdata_out  (apb_prdata_out),
    .apb_pready_out  (apb_pready_out),
    .apb_pslverr_out (apb_pslverr_out)
  );

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(APB_HALF_NS) apb_pclk_in = !apb_pclk_in;

  // Name the watched outputs
  string output_names [OUTPUT_COUNT] = '{
    "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "apb_pready_out", "apb_pslverr_out",
    "scan_out", "apb_pclk_out", "apb_presetn_out", "frame_rstn_out", "apb_psel_out",
    "apb_penable_out", "apb_pwrite_out", "apb_paddr_out", "apb_pwdata_out", "apb_prdata_out"
  };
  logic [OUTPUT_COUNT-1:0] unknown;

  always_comb begin
    unknown[0] = $isunknown(m_axis_tvalid);
    unknown[1] = $isunknown(m_axis_tuser);
    unknown[2] = $isunknown(m_axis_tlast);
    unknown[3] = $isunknown(apb_pready_out);
    unknown[4] = $isunknown(apb_pslverr_out);
    unknown[5] = $isunknown(scan_out);
    unknown[6] = $isunknown(apb_pclk_out);
    unknown[7] = $isunknown(apb_presetn_out);
    unknown[8] = $isunknown(frame_rstn_out);
    unknown[9] = $isunknown(apb_psel_out);
    unknown[10] = $isunknown(apb_penable_out);
    unknown[11] = $isunknown(apb_pwrite_out);
    unknown[12] = $isunknown(apb_paddr_out);
    unknown[13] = $isunknown(apb_pwdata_out);
    unknown[14] = $isunknown(apb_prdata_out);
  end

  // Record the first unknown of each output once both resets are released
  logic watching = 1'b0;
  realtime first_unknown [OUTPUT_COUNT];
  logic [OUTPUT_COUNT-1:0] seen_unknown = '0;

  always @(unknown or watching) begin
    if (watching) begin
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        if (unknown[index] && !seen_unknown[index]) begin
          seen_unknown[index] = 1'b1;
          first_unknown[index] = $realtime;
          $display("fourstate: %s unknown at %0.3f ns", output_names[index], $realtime);
        end
      end
    end
  end

  // Run one APB access as the master of the stack
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge apb_pclk_in);
    #1;
    apb_psel_in = 4'b0001;
    apb_pwrite_in = write;
    apb_paddr_in = address;
    apb_pwdata_in = data;
    @(posedge apb_pclk_in);
    #1;
    apb_penable_in = 1'b1;
    do begin
      @(posedge apb_pclk_in);
    end while (apb_pready_out !== 1'b1);
    read_data = apb_prdata_out;
    error = apb_pslverr_out;
    #1;
    apb_psel_in = 4'd0;
    apb_penable_in = 1'b0;
    apb_pwrite_in = 1'b0;
  endtask

  logic [31:0] read_data;
  logic        error;
  int          failures = 0;

  initial begin
    // Assert both resets together
    $display("fourstate: asserting both resets");
    #1;
    frame_rstn_in = 1'b0;
    apb_presetn_in = 1'b0;

    // Release each after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1;
        frame_rstn_in = 1'b1;
        $display("fourstate: core reset released at %0.3f ns", $realtime);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk_in);
        #0.1;
        apb_presetn_in = 1'b1;
        $display("fourstate: APB reset released at %0.3f ns", $realtime);
      end
    join
    watching = 1'b1;

    // Let the reset synchronizers and the clear sweep run
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
    $display("fourstate: %0d core cycles after release at %0.3f ns", SETTLE_CORE_CYCLES, $realtime);

    // Read the identifier and an unmapped word, then write a register
    apb_access(1'b0, 12'h000, 32'd0, read_data, error);
    $display("fourstate: ID read 0x%08h, error %b", read_data, error);
    if (read_data !== ID_VALUE || error !== 1'b0) begin
      $display("FAIL ID read returned 0x%08h with error %b", read_data, error);
      failures++;
    end
    apb_access(1'b0, 12'hFFC, 32'd0, read_data, error);
    $display("fourstate: unmapped read 0x%08h, error %b", read_data, error);
    if (error !== 1'b1) begin
      $display("FAIL unmapped read completed without PSLVERR");
      failures++;
    end
    apb_access(1'b1, 12'h004, 32'h0000_0040, read_data, error);
    repeat (20) @(posedge core_clk);

    // Judge every watched output
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (seen_unknown[index]) begin
        $display("FAIL %-16s X or Z from %0.3f ns", output_names[index], first_unknown[index]);
        failures++;
      end else begin
        $display("PASS %-16s known from the release of both resets", output_names[index]);
      end
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d failed", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("FOURSTATE FAIL: time-out");
    $finish;
  end

endmodule
