// Drives the unit's input ports from a recorded bench run and dumps its signals for power.
`timescale 1ps/1ps

module power_replay_tb;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         raster_valid = 1'b0;
  logic [127:0] raster_data = '0;
  logic [3:0]   retire_valid = '0;
  logic [39:0]  retire_data [4] = '{default: '0};
  logic [3:0]   grant_ready = '0;
  wire          raster_ready;
  wire  [3:0]   retire_ready;
  wire  [3:0]   grant_valid;
  wire  [15:0]  grant_data [4];
  wire  [15:0]  scan_out;

  rop_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .raster_valid  (raster_valid),
    .raster_ready  (raster_ready),
    .raster_data   (raster_data),
    .retire0_valid (retire_valid[0]),
    .retire0_ready (retire_ready[0]),
    .retire0_data  (retire_data[0]),
    .retire1_valid (retire_valid[1]),
    .retire1_ready (retire_ready[1]),
    .retire1_data  (retire_data[1]),
    .retire2_valid (retire_valid[2]),
    .retire2_ready (retire_ready[2]),
    .retire2_data  (retire_data[2]),
    .retire3_valid (retire_valid[3]),
    .retire3_ready (retire_ready[3]),
    .retire3_data  (retire_data[3]),
    .grant0_valid  (grant_valid[0]),
    .grant0_ready  (grant_ready[0]),
    .grant0_data   (grant_data[0]),
    .grant1_valid  (grant_valid[1]),
    .grant1_ready  (grant_ready[1]),
    .grant1_data   (grant_data[1]),
    .grant2_valid  (grant_valid[2]),
    .grant2_ready  (grant_ready[2]),
    .grant2_data   (grant_data[2]),
    .grant3_valid  (grant_valid[3]),
    .grant3_ready  (grant_ready[3]),
    .grant3_data   (grant_data[3])
  );

  // REPLAY
  string  record_name;
  string  vcd_name;
  integer file;
  integer fields;
  longint time_ps;
  longint changes = 0;
  // $fscanf writes whole variables only: Verilator 5.046 emits invalid C++
  // for an array element or a bit select.
  logic         next_clk;
  logic         next_rst_n;
  logic         next_scan_en;
  logic [15:0]  next_scan_in;
  logic         next_raster_valid;
  logic [127:0] next_raster_data;
  logic         next_retire0_valid;
  logic [39:0]  next_retire0_data;
  logic         next_retire1_valid;
  logic [39:0]  next_retire1_data;
  logic         next_retire2_valid;
  logic [39:0]  next_retire2_data;
  logic         next_retire3_valid;
  logic [39:0]  next_retire3_data;
  logic         next_grant0_ready;
  logic         next_grant1_ready;
  logic         next_grant2_ready;
  logic         next_grant3_ready;

  initial begin
    if (!$value$plusargs("power_record=%s", record_name) || !$value$plusargs("vcd=%s", vcd_name)) begin
      $display("REPLAY FAIL: +power_record= and +vcd= are needed");
      $finish;
    end
    file = $fopen(record_name, "r");
    if (file == 0) begin
      $display("REPLAY FAIL: cannot open %s", record_name);
      $finish;
    end
    $dumpfile(vcd_name);
    $dumpvars(0, dut);

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %b %b %b %h %b %h %b %h %b %h %b %h %b %h %b %b %b %b\n", time_ps,
                       next_clk, next_rst_n, next_scan_en, next_scan_in, next_raster_valid, next_raster_data,
                       next_retire0_valid, next_retire0_data, next_retire1_valid, next_retire1_data,
                       next_retire2_valid, next_retire2_data, next_retire3_valid, next_retire3_data,
                       next_grant0_ready, next_grant1_ready, next_grant2_ready, next_grant3_ready);
      if (fields != 19) begin
        if (fields > 0)
          $display("REPLAY FAIL: unparsed line after %0d changes", changes);
        break;
      end
      if (time_ps > $time)
        #(time_ps - $time);
      clk = next_clk;
      rst_n = next_rst_n;
      scan_en = next_scan_en;
      scan_in = next_scan_in;
      raster_valid = next_raster_valid;
      raster_data = next_raster_data;
      retire_valid = {next_retire3_valid, next_retire2_valid, next_retire1_valid, next_retire0_valid};
      retire_data[0] = next_retire0_data;
      retire_data[1] = next_retire1_data;
      retire_data[2] = next_retire2_data;
      retire_data[3] = next_retire3_data;
      grant_ready = {next_grant3_ready, next_grant2_ready, next_grant1_ready, next_grant0_ready};
      changes++;
    end
    $display("REPLAY DONE: %0d changes to %0d ps", changes, $time);
    $finish;
  end

endmodule
