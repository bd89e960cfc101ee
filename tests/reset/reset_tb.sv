// Reset bench: the chip's outputs after a minimum-length rst_n from an unknown state.
`timescale 1ns/10ps

module reset_tb;

  localparam real CLK_PERIOD     = 10.0;
  localparam real CARRIER_PERIOD = 9.9;    // 1% faster than clk
  localparam real RESET_LENGTH   = 100.0;  // minimum rst_n low time
  localparam int  FREE_CYCLES    = 20;     // clocks running before rst_n falls
  localparam int  WINDOW_CYCLES  = 2000;

  logic        clk = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic        rst_n = 1'b1;
  wire         spi_miso;
  wire         irq;
  wire         eg_clk;
  wire         eg_valid;
  wire  [15:0] eg_data;
  logic        window = 1'b0;
  int          failures = 0;
  string       first_failure = "";
  real         first_failure_time;
  real         reset_end;
  int          eg_clk_edges = 0;
  int          unknown_data_bits;

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = !clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_carrier
    initial begin
      #(1.3 + 2.1 * lane);
      forever #(CARRIER_PERIOD / 2) rx_clk[lane] = !rx_clk[lane];
    end
  end

  crowbar_rsq u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .rx0_clk   (rx_clk[0]),
    .rx0_valid (1'b0),
    .rx0_data  (4'd0),
    .rx1_clk   (rx_clk[1]),
    .rx1_valid (1'b0),
    .rx1_data  (4'd0),
    .rx2_clk   (rx_clk[2]),
    .rx2_valid (1'b0),
    .rx2_data  (4'd0),
    .rx3_clk   (rx_clk[3]),
    .rx3_valid (1'b0),
    .rx3_data  (4'd0),
    .eg_clk    (eg_clk),
    .eg_data   (eg_data),
    .eg_valid  (eg_valid),
    .eg_ready  (1'b1)
  );

  // OUTPUT RULES
  // With no fragment, no frame and IRQ_ENABLE at its reset value, eg_valid, irq and spi_miso
  // stay low, and eg_clk follows clk. Each output is checked on every change, so a value held
  // from the window's start is seen at that start.
  task automatic miss(input string text);
    if (failures == 0) begin
      first_failure = text;
      first_failure_time = $realtime;
    end
    failures++;
  endtask

  always @(window or eg_valid or irq or spi_miso or eg_clk) begin
    if (window) begin
      if (eg_valid !== 1'b0) miss($sformatf("eg_valid is %b", eg_valid));
      if (irq !== 1'b0) miss($sformatf("irq is %b", irq));
      if (spi_miso !== 1'b0) miss($sformatf("spi_miso is %b", spi_miso));
      if ($isunknown(eg_clk)) miss($sformatf("eg_clk is %b", eg_clk));
    end
  end

  always @(posedge eg_clk) begin
    if (window) begin
      eg_clk_edges++;
    end
  end

  // SEQUENCE
  initial begin
    repeat (FREE_CYCLES) @(posedge clk);
    $display("reset: before rst_n eg_valid %b, irq %b, spi_miso %b, eg_data %b", eg_valid, irq, spi_miso, eg_data);
    #3.7 rst_n = 1'b0;
    #(RESET_LENGTH) rst_n = 1'b1;
    reset_end = $realtime;
    window = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    window = 1'b0;

    unknown_data_bits = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      unknown_data_bits += $isunknown(eg_data[bit_index]);
    end
    $display("reset: eg_data has %0d unknown bits at the end, not judged while eg_valid is low",
             unknown_data_bits);
    if (eg_clk_edges < WINDOW_CYCLES - 1) begin
      miss($sformatf("eg_clk rose %0d times in %0d cycles", eg_clk_edges, WINDOW_CYCLES));
    end
    if (failures == 0) begin
      $display("PASS reset: eg_valid, irq and spi_miso low and eg_clk running for %0d cycles after a %0.0f ns rst_n",
               WINDOW_CYCLES, RESET_LENGTH);
    end else begin
      $display("FAIL reset: %0d wrong output values in %0d cycles after a %0.0f ns rst_n, first %0.1f ns after its rise: %s",
               failures, WINDOW_CYCLES, RESET_LENGTH, first_failure_time - reset_end, first_failure);
    end
    $finish;
  end

endmodule
