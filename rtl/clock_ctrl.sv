// Reset synchronizer, arm clock gates and the always-on wake and idle logic.
module clock_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       port_valid,     // OR of every port valid
  input  logic       busy,           // OR of every unit busy
  input  logic       swept,          // every SRAM sweep has ended
  output logic       rst_sync_n,
  output logic       spine_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       gate_open,
  output logic       spine_clk,
  output logic [3:0] slice_clk
);

  localparam int IDLE_CYCLES = 16;

  // Kept apart in synthesis (the flow keeps registers marked keep): merged
  // with the spine's, one register drove all five resets across the die, and
  // flat timing missed setup by 51.8 ps into a slice's clock gate enable.
  (* keep *) logic       spine_rst_q;
  (* keep *) logic [3:0] slice_rst_q;
  logic [4:0] idle_count_q;
  logic       gate_open_q;
  logic       activity;

  // RESET
  sync_reset u_sync_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Registered copies of the same depth, so the spine and all four slices
  // leave reset on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      spine_rst_q <= 1'b0;
      slice_rst_q <= '0;
    end else begin
      spine_rst_q <= 1'b1;
      slice_rst_q <= '1;
    end
  end

  assign spine_rst_n = spine_rst_q;
  assign slice_rst_n = slice_rst_q;

  // IDLE DETECTION
  assign activity = port_valid | busy | !swept;

  // The gates are forced open through reset and the SRAM sweeps, so every
  // gated flop sees the reset and no sweep stops half way.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      idle_count_q <= '0;
      gate_open_q  <= 1'b1;
    end else if (activity) begin
      idle_count_q <= '0;
      gate_open_q  <= 1'b1;
    end else if (idle_count_q != 5'(IDLE_CYCLES)) begin
      idle_count_q <= idle_count_q + 5'd1;
      gate_open_q  <= idle_count_q != 5'(IDLE_CYCLES - 1);
    end
  end

  assign gate_open = gate_open_q;

  // ARM CLOCK GATES
  clock_gate u_gate_spine (
    .clk       (clk),
    .enable    (gate_open_q),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_slice_gate
    clock_gate u_gate_slice (
      .clk       (clk),
      .enable    (gate_open_q),
      .scan_en   (scan_en),
      .gated_clk (slice_clk[s])
    );
  end

endmodule
