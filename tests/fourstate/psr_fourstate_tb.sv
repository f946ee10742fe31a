// Four-state reset check of psr_top from an unknown start
`timescale 1ns/1ps

module psr_fourstate_tb;

  localparam int RESET_CYCLES = 16;
  localparam int ACCESS_TIMEOUT = 1000;
  localparam logic [31:0] ID_VALUE = 32'h50535201;

  logic clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        irq;
  logic        axi_phase;
  logic        timebase_sync;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic        smp_valid [4];
  logic [95:0] smp_data [4];

  always #0.5 clk = !clk;

  psr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .axi_phase     (axi_phase),
    .timebase_sync (timebase_sync),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp0_valid    (smp_valid[0]),
    .smp0_data     (smp_data[0]),
    .smp1_valid    (smp_valid[1]),
    .smp1_data     (smp_data[1]),
    .smp2_valid    (smp_valid[2]),
    .smp2_data     (smp_data[2]),
    .smp3_valid    (smp_valid[3]),
    .smp3_data     (smp_data[3])
  );

  // control outputs, each on its own
  bit checking = 1'b0;
  int unknown_count = 0;
  int error_count = 0;
  longint cycle = 0;

  task automatic unknown(input string name);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("UNKNOWN %s at cycle %0d", name, cycle);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(irq)) unknown("irq");
      if ($isunknown(axi_phase)) unknown("axi_phase");
      if ($isunknown(s_axi_awready)) unknown("s_axi_awready");
      if ($isunknown(s_axi_wready)) unknown("s_axi_wready");
      if ($isunknown(s_axi_arready)) unknown("s_axi_arready");
      if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid");
      if ($isunknown(s_axi_bresp)) unknown("s_axi_bresp");
      if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid");
      if ($isunknown(s_axi_rresp)) unknown("s_axi_rresp");
      for (int chain = 0; chain < 20; chain++) begin
        if ($isunknown(scan_out[chain])) unknown($sformatf("scan_out[%0d]", chain));
      end
    end
  end

  task automatic error(input string what);
    error_count++;
    $display("ERROR %s at cycle %0d", what, cycle);
  endtask

  // sample words
  // Every channel gets a square wave on v and i, period 96 clocks, so edges and closes happen
  // once a channel is enabled.
  bit samples_on = 1'b0;

  always @(negedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [11:0] volt;
      logic [11:0] curr;
      volt = ((cycle + 24 * channel) % 96 < 48) ? 12'd900 : -12'sd900;
      curr = ((cycle + 24 * channel) % 96 < 48) ? 12'd300 : -12'sd200;
      smp_valid[channel] = samples_on;
      for (int lane = 0; lane < 4; lane++) begin
        smp_data[channel][24 * lane +: 24] = {curr + 12'(lane), volt - 12'(lane)};
      end
    end
  end

  // AXI4-Lite master
  // It changes inputs and samples outputs at the falling edge before a rising clk edge that
  // samples axi_phase = 1, which is the next axi_clk edge.
  task automatic axi_edge();
    do begin
      @(negedge clk);
    end while (axi_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit finished = 1'b0;
    bit take_address;
    bit take_data;
    bit take_response;
    axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!finished) begin
      #0.2;
      take_address = s_axi_awvalid && s_axi_awready === 1'b1;
      take_data = s_axi_wvalid && s_axi_wready === 1'b1;
      take_response = s_axi_bvalid === 1'b1 && address_done && data_done;
      response = s_axi_bresp;
      axi_edge();
      waited++;
      if (take_address) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (take_data) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (take_response) begin
        s_axi_bready = 1'b0;
        finished = 1'b1;
      end else if (waited > ACCESS_TIMEOUT) begin
        error($sformatf("write of 0x%03h never answered", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        response = 2'bxx;
        finished = 1'b1;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    bit address_done = 1'b0;
    bit finished = 1'b0;
    bit take_address;
    bit take_data;
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!finished) begin
      #0.2;
      take_address = s_axi_arvalid && s_axi_arready === 1'b1;
      take_data = s_axi_rvalid === 1'b1 && address_done;
      response = s_axi_rresp;
      data = s_axi_rdata;
      axi_edge();
      waited++;
      if (take_address) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (take_data) begin
        s_axi_rready = 1'b0;
        finished = 1'b1;
      end else if (waited > ACCESS_TIMEOUT) begin
        error($sformatf("read of 0x%03h never answered", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        response = 2'bxx;
        data = 'x;
        finished = 1'b1;
      end
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) begin
      error($sformatf("write of 0x%03h answered %b", address, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00 || $isunknown(data) || (data & mask) !== (expected & mask)) begin
      error($sformatf("read of 0x%03h gave %h (%b), expected %h under mask %h", address, data, response,
                      expected, mask));
    end
  endtask

  // resets
  // Both pins change at a falling edge, so exactly RESET_CYCLES rising edges sample them low.
  task automatic reset_pulse(input bit core, input bit axi);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // traffic
  task automatic traffic(input bit enable_channels);
    read_expect(12'h000, ID_VALUE, 32'hFFFF_FFFF);
    write_expect(12'h00C, 32'h0000_003F);
    read_expect(12'h00C, 32'h0000_003F, 32'hFFFF_FFFF);
    if (enable_channels) begin
      for (int channel = 0; channel < 4; channel++) begin
        write_expect(12'h070, 32'(channel) << 12);
        write_expect(12'h074, 32'h0000_0001);
      end
    end
    repeat (200) @(negedge clk);
    read_expect(12'h004, 32'h0000_0001, 32'h0000_0001);
  endtask

  // stimulus
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    timebase_sync = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // both resets together from power-up
    // Checking starts halfway through the reset, well after both trees have reached their
    // last stage (five clk edges).
    repeat (RESET_CYCLES / 2) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_CYCLES / 2) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    samples_on = 1'b1;
    traffic(1'b1);
    $display("PHASE both resets done at cycle %0d", cycle);

    // core reset alone, in mid-traffic
    reset_pulse(1'b1, 1'b0);
    repeat (300) @(negedge clk);
    traffic(1'b1);
    $display("PHASE core reset done at cycle %0d", cycle);

    // AXI reset alone
    reset_pulse(1'b0, 1'b1);
    repeat (8) @(negedge clk);
    traffic(1'b0);
    $display("PHASE AXI reset done at cycle %0d", cycle);

    checking = 1'b0;
    if (unknown_count == 0 && error_count == 0) begin
      $display("FOURSTATE PASS: %0d cycles, no unknown control output after reset", cycle);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown control output samples, %0d other errors", unknown_count,
               error_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("FOURSTATE FAIL: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
