`timescale 1ns/1ps

module four_state_tb;

  // SETTINGS
  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;
  localparam int SWEEP_CYCLES = 128;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          raster_ready;
  wire  [3:0]   retire_ready;
  wire  [3:0]   grant_valid;
  wire  [15:0]  grant_data [4];
  wire  [15:0]  scan_out;

  // Every input is driven to a known idle value. Registers and SRAMs start at X.
  rop_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .raster_valid  (1'b0),
    .raster_ready  (raster_ready),
    .raster_data   (128'h0),
    .retire0_valid (1'b0),
    .retire0_ready (retire_ready[0]),
    .retire0_data  (40'h0),
    .retire1_valid (1'b0),
    .retire1_ready (retire_ready[1]),
    .retire1_data  (40'h0),
    .retire2_valid (1'b0),
    .retire2_ready (retire_ready[2]),
    .retire2_data  (40'h0),
    .retire3_valid (1'b0),
    .retire3_ready (retire_ready[3]),
    .retire3_data  (40'h0),
    .grant0_valid  (grant_valid[0]),
    .grant0_ready  (1'b1),
    .grant0_data   (grant_data[0]),
    .grant1_valid  (grant_valid[1]),
    .grant1_ready  (1'b1),
    .grant1_data   (grant_data[1]),
    .grant2_valid  (grant_valid[2]),
    .grant2_ready  (1'b1),
    .grant2_data   (grant_data[2]),
    .grant3_valid  (grant_valid[3]),
    .grant3_ready  (1'b1),
    .grant3_data   (grant_data[3])
  );

  // CONTROL OUTPUTS
  wire [4:0]  ready_outputs = {raster_ready, retire_ready};
  wire [24:0] control_outputs = {ready_outputs, grant_valid, scan_out};

  function automatic string control_names(input logic [24:0] value);
    string names = "";
    string labels [25] = '{"raster_ready", "retire3_ready", "retire2_ready", "retire1_ready", "retire0_ready",
                           "grant3_valid", "grant2_valid", "grant1_valid", "grant0_valid",
                           "scan_out[15]", "scan_out[14]", "scan_out[13]", "scan_out[12]",
                           "scan_out[11]", "scan_out[10]", "scan_out[9]", "scan_out[8]",
                           "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                           "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
    logic bit_value;
    // Icarus misreads $isunknown on a bit selected by an expression.
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      bit_value = value[24 - bit_index];
      if (bit_value !== 1'b0 && bit_value !== 1'b1)
        names = {names, " ", labels[bit_index], "=", (bit_value === 1'bz) ? "z" : "x"};
    end
    return names;
  endfunction

  // CLOCK
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CHECKS
  // Outputs are sampled on the falling edge, half a period after the edge
  // that launched them.
  int cycle = 0;
  int release_cycle = -1;
  int first_known = -1;
  int first_ready = -1;
  int unknown_samples = 0;
  int early_ready = 0;

  always @(negedge clk) begin
    cycle++;
    if ($isunknown(control_outputs)) begin
      first_known = -1;
      if (release_cycle >= 0) begin
        unknown_samples++;
        if (unknown_samples <= 10)
          $display("unknown at cycle %0d (%0d after release):%s", cycle, cycle - release_cycle,
                   control_names(control_outputs));
      end
    end else if (first_known < 0) begin
      first_known = cycle;
    end

    if (release_cycle >= 0 && ready_outputs !== 5'b0 && !$isunknown(ready_outputs)) begin
      if (first_ready < 0)
        first_ready = cycle - release_cycle;
      if (cycle - release_cycle <= SWEEP_CYCLES) begin
        early_ready++;
        if (early_ready <= 5)
          $display("ready high during the sweep at cycle %0d after release: ready %b", cycle - release_cycle,
                   ready_outputs);
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    if (first_known < 0 || $isunknown(control_outputs))
      $display("unknown at the end of reset:%s", control_names(control_outputs));
    else
      $display("FIGURE known_from_reset_cycle %0d", first_known);

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("FIGURE unknown_samples %0d", unknown_samples);
    $display("FIGURE ready_cycle_after_release %0d", first_ready);
    if (release_cycle >= 0 && first_known >= 0 && first_known <= release_cycle && unknown_samples == 0 &&
        early_ready == 0 && first_ready > SWEEP_CYCLES)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown samples after release, ready high in %0d sweep cycles, ready at %0d",
               unknown_samples, early_ready, first_ready);
    $finish;
  end

endmodule
