// Raster-ordered blend interlock: spine logic, spine SRAMs and four scoreboard slices.
module rop_top (
  // CLOCK, RESET AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // RASTER
  input  logic         raster_valid,
  output logic         raster_ready,
  input  logic [127:0] raster_data,

  // RETIRE
  input  logic         retire0_valid,
  output logic         retire0_ready,
  input  logic [39:0]  retire0_data,
  input  logic         retire1_valid,
  output logic         retire1_ready,
  input  logic [39:0]  retire1_data,
  input  logic         retire2_valid,
  output logic         retire2_ready,
  input  logic [39:0]  retire2_data,
  input  logic         retire3_valid,
  output logic         retire3_ready,
  input  logic [39:0]  retire3_data,

  // GRANT
  output logic         grant0_valid,
  input  logic         grant0_ready,
  output logic [15:0]  grant0_data,
  output logic         grant1_valid,
  input  logic         grant1_ready,
  output logic [15:0]  grant1_data,
  output logic         grant2_valid,
  input  logic         grant2_ready,
  output logic [15:0]  grant2_data,
  output logic         grant3_valid,
  input  logic         grant3_ready,
  output logic [15:0]  grant3_data
);

  // PORT BUSES
  logic [3:0]        retire_valid;
  logic [3:0][39:0]  retire_data;
  logic [3:0]        retire_ready_q;
  logic [3:0]        grant_valid;
  logic [3:0]        grant_ready;
  logic [3:0][15:0]  grant_data;
  logic              raster_ready_q;

  assign retire_valid = {retire3_valid, retire2_valid, retire1_valid, retire0_valid};
  assign retire_data  = {retire3_data, retire2_data, retire1_data, retire0_data};
  assign grant_ready  = {grant3_ready, grant2_ready, grant1_ready, grant0_ready};

  // CLOCKS AND RESETS
  logic              rst_sync_n;
  logic              spine_rst_n;
  logic [3:0]        slice_rst_n;
  logic              gate_open;
  logic              spine_clk;
  logic [3:0]        slice_clk;
  logic              port_valid;
  logic              busy_any;
  logic              swept_all;

  assign port_valid = raster_valid | (|retire_valid);

  clock_ctrl u_clock_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_valid  (port_valid),
    .busy        (busy_any),
    .swept       (swept_all),
    .rst_sync_n  (rst_sync_n),
    .spine_rst_n (spine_rst_n),
    .slice_rst_n (slice_rst_n),
    .gate_open   (gate_open),
    .spine_clk   (spine_clk),
    .slice_clk   (slice_clk)
  );

  // PORT GATING
  // No port may take a transfer at or after the edge where reset lands, nor
  // while its clock is stopped. rst_n gates the ready and grant valid outputs
  // directly, so that its fall reaches them without passing the synchronizer
  // and its reset network, and the synchronized reset keeps them low until
  // the release.
  // The gating without rst_n is kept as a net of its own, so that synthesis
  // gives each output its own last gate with rst_n, placed at its pin.
  (* keep *) logic       raster_open;
  (* keep *) logic [3:0] retire_open;

  assign raster_open = raster_ready_q & rst_sync_n & gate_open;
  assign retire_open = retire_ready_q & {4{rst_sync_n & gate_open}};

  assign raster_ready  = raster_open & rst_n;
  assign retire0_ready = retire_open[0] & rst_n;
  assign retire1_ready = retire_open[1] & rst_n;
  assign retire2_ready = retire_open[2] & rst_n;
  assign retire3_ready = retire_open[3] & rst_n;

  assign grant0_valid = grant_valid[0] & rst_n;
  assign grant1_valid = grant_valid[1] & rst_n;
  assign grant2_valid = grant_valid[2] & rst_n;
  assign grant3_valid = grant_valid[3] & rst_n;
  assign grant0_data  = grant_data[0];
  assign grant1_data  = grant_data[1];
  assign grant2_data  = grant_data[2];
  assign grant3_data  = grant_data[3];

  // Bits 7:0 carry the slice chains straight through. Bits 15:8 are the
  // top's own chains, stitched by the flow, so they are tied low here.
  assign scan_out[15:8] = '0;

  // SLICE BOUNDARY SIGNALS
  logic [3:0]        ras_valid;
  logic [3:0][31:0]  ras_data;
  logic [3:0]        ras_credit;
  logic [3:0]        ret_valid;
  logic [3:0]        ret_clear;
  logic [3:0][39:0]  ret_data;
  logic [3:0]        ret_credit;
  logic [3:0]        chk_valid;
  logic [3:0][31:0]  chk_data;
  logic [3:0]        chk_credit;
  logic [3:0]        chk_done;
  logic [3:0]        chk_released;
  logic [3:0][5:0]   chk_slot;
  logic [3:0]        rwr_valid;
  logic [3:0]        rwr_collided;
  logic [3:0][31:0]  rwr_data;
  logic [3:0]        col_credit;
  logic [3:0]        gnt_valid;
  logic [3:0][21:0]  gnt_data;
  logic [3:0]        gnt_credit;
  logic [3:0]        wake_clear_valid;
  logic [3:0][5:0]   wake_clear_slot;
  logic [3:0]        wake_park_valid;
  logic [3:0][5:0]   wake_park_slot;
  logic [3:0][63:0]  slot_busy;
  logic [3:0]        cfg_in_valid;
  logic [3:0][27:0]  cfg_in_data;
  logic [3:0]        cfg_out_valid;
  logic [3:0][27:0]  cfg_out_data;
  logic [3:0]        slice_swept;
  logic [3:0]        slice_busy;

  // SLICES
  rop_slice u_slice0 (
    .clk              (slice_clk[0]),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .ras_valid        (ras_valid[0]),
    .ras_data         (ras_data[0]),
    .ras_credit       (ras_credit[0]),
    .ret_valid        (ret_valid[0]),
    .ret_clear        (ret_clear[0]),
    .ret_data         (ret_data[0]),
    .ret_credit       (ret_credit[0]),
    .chk_valid        (chk_valid[0]),
    .chk_data         (chk_data[0]),
    .chk_credit       (chk_credit[0]),
    .chk_done         (chk_done[0]),
    .chk_released     (chk_released[0]),
    .chk_slot         (chk_slot[0]),
    .rwr_valid        (rwr_valid[0]),
    .rwr_collided     (rwr_collided[0]),
    .rwr_data         (rwr_data[0]),
    .col_credit       (col_credit[0]),
    .gnt_valid        (gnt_valid[0]),
    .gnt_data         (gnt_data[0]),
    .gnt_credit       (gnt_credit[0]),
    .wake_clear_valid (wake_clear_valid[0]),
    .wake_clear_slot  (wake_clear_slot[0]),
    .wake_park_valid  (wake_park_valid[0]),
    .wake_park_slot   (wake_park_slot[0]),
    .slot_busy        (slot_busy[0]),
    .cfg_in_valid     (cfg_in_valid[0]),
    .cfg_in_data      (cfg_in_data[0]),
    .cfg_out_valid    (cfg_out_valid[0]),
    .cfg_out_data     (cfg_out_data[0]),
    .swept            (slice_swept[0]),
    .busy             (slice_busy[0])
  );

  rop_slice u_slice1 (
    .clk              (slice_clk[1]),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .ras_valid        (ras_valid[1]),
    .ras_data         (ras_data[1]),
    .ras_credit       (ras_credit[1]),
    .ret_valid        (ret_valid[1]),
    .ret_clear        (ret_clear[1]),
    .ret_data         (ret_data[1]),
    .ret_credit       (ret_credit[1]),
    .chk_valid        (chk_valid[1]),
    .chk_data         (chk_data[1]),
    .chk_credit       (chk_credit[1]),
    .chk_done         (chk_done[1]),
    .chk_released     (chk_released[1]),
    .chk_slot         (chk_slot[1]),
    .rwr_valid        (rwr_valid[1]),
    .rwr_collided     (rwr_collided[1]),
    .rwr_data         (rwr_data[1]),
    .col_credit       (col_credit[1]),
    .gnt_valid        (gnt_valid[1]),
    .gnt_data         (gnt_data[1]),
    .gnt_credit       (gnt_credit[1]),
    .wake_clear_valid (wake_clear_valid[1]),
    .wake_clear_slot  (wake_clear_slot[1]),
    .wake_park_valid  (wake_park_valid[1]),
    .wake_park_slot   (wake_park_slot[1]),
    .slot_busy        (slot_busy[1]),
    .cfg_in_valid     (cfg_in_valid[1]),
    .cfg_in_data      (cfg_in_data[1]),
    .cfg_out_valid    (cfg_out_valid[1]),
    .cfg_out_data     (cfg_out_data[1]),
    .swept            (slice_swept[1]),
    .busy             (slice_busy[1])
  );

  rop_slice u_slice2 (
    .clk              (slice_clk[2]),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .ras_valid        (ras_valid[2]),
    .ras_data         (ras_data[2]),
    .ras_credit       (ras_credit[2]),
    .ret_valid        (ret_valid[2]),
    .ret_clear        (ret_clear[2]),
    .ret_data         (ret_data[2]),
    .ret_credit       (ret_credit[2]),
    .chk_valid        (chk_valid[2]),
    .chk_data         (chk_data[2]),
    .chk_credit       (chk_credit[2]),
    .chk_done         (chk_done[2]),
    .chk_released     (chk_released[2]),
    .chk_slot         (chk_slot[2]),
    .rwr_valid        (rwr_valid[2]),
    .rwr_collided     (rwr_collided[2]),
    .rwr_data         (rwr_data[2]),
    .col_credit       (col_credit[2]),
    .gnt_valid        (gnt_valid[2]),
    .gnt_data         (gnt_data[2]),
    .gnt_credit       (gnt_credit[2]),
    .wake_clear_valid (wake_clear_valid[2]),
    .wake_clear_slot  (wake_clear_slot[2]),
    .wake_park_valid  (wake_park_valid[2]),
    .wake_park_slot   (wake_park_slot[2]),
    .slot_busy        (slot_busy[2]),
    .cfg_in_valid     (cfg_in_valid[2]),
    .cfg_in_data      (cfg_in_data[2]),
    .cfg_out_valid    (cfg_out_valid[2]),
    .cfg_out_data     (cfg_out_data[2]),
    .swept            (slice_swept[2]),
    .busy             (slice_busy[2])
  );

  rop_slice u_slice3 (
    .clk              (slice_clk[3]),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .ras_valid        (ras_valid[3]),
    .ras_data         (ras_data[3]),
    .ras_credit       (ras_credit[3]),
    .ret_valid        (ret_valid[3]),
    .ret_clear        (ret_clear[3]),
    .ret_data         (ret_data[3]),
    .ret_credit       (ret_credit[3]),
    .chk_valid        (chk_valid[3]),
    .chk_data         (chk_data[3]),
    .chk_credit       (chk_credit[3]),
    .chk_done         (chk_done[3]),
    .chk_released     (chk_released[3]),
    .chk_slot         (chk_slot[3]),
    .rwr_valid        (rwr_valid[3]),
    .rwr_collided     (rwr_collided[3]),
    .rwr_data         (rwr_data[3]),
    .col_credit       (col_credit[3]),
    .gnt_valid        (gnt_valid[3]),
    .gnt_data         (gnt_data[3]),
    .gnt_credit       (gnt_credit[3]),
    .wake_clear_valid (wake_clear_valid[3]),
    .wake_clear_slot  (wake_clear_slot[3]),
    .wake_park_valid  (wake_park_valid[3]),
    .wake_park_slot   (wake_park_slot[3]),
    .slot_busy        (slot_busy[3]),
    .cfg_in_valid     (cfg_in_valid[3]),
    .cfg_in_data      (cfg_in_data[3]),
    .cfg_out_valid    (cfg_out_valid[3]),
    .cfg_out_data     (cfg_out_data[3]),
    .swept            (slice_swept[3]),
    .busy             (slice_busy[3])
  );

  // ARM REGISTERS
  // Grants and raster results cross from the slices through the same number
  // of registers. A map-path grant is then never written ahead of a slice
  // grant whose state change came before its quad's raster write.
  logic [3:0]        gnt_arm_valid_q;
  logic [3:0][15:0]  gnt_arm_data_q;
  logic [3:0]        rwr_arm_valid_q;
  logic [3:0]        rwr_arm_collided_q;
  logic [3:0][31:0]  rwr_arm_data_q;

  for (genvar s = 0; s < 4; s++) begin : g_arm
    always_ff @(posedge spine_clk) begin
      if (!spine_rst_n) begin
        gnt_arm_valid_q[s]    <= 1'b0;
        gnt_arm_data_q[s]     <= '0;
        rwr_arm_valid_q[s]    <= 1'b0;
        rwr_arm_collided_q[s] <= 1'b0;
        rwr_arm_data_q[s]     <= '0;
      end else begin
        gnt_arm_valid_q[s]    <= gnt_valid[s];
        rwr_arm_valid_q[s]    <= rwr_valid[s];
        rwr_arm_collided_q[s] <= rwr_collided[s];
        if (gnt_valid[s]) begin
          gnt_arm_data_q[s] <= gnt_data[s][15:0];
        end
        if (rwr_valid[s]) begin
          rwr_arm_data_q[s] <= rwr_data[s];
        end
      end
    end
  end

  // RASTER INPUT AND TILE SLOTS
  logic [3:0]        lane_check;
  logic [3:0]        lane_slot_ok;
  logic [3:0]        lane_issue;
  logic [1:0][3:0][9:0] next_tile;
  logic [1:0][3:0]   next_inflight;
  logic              next_second;
  logic              next_known;
  logic [3:0][3:0]   rwr_index;
  logic [3:0][7:0]   order_wait;
  logic              order_cand_valid;
  logic [1:0]        order_cand_slice;
  logic [2:0]        order_cand_index;
  logic [3:0]        settle_valid;
  logic [3:0][3:0]   settle_index;
  logic [3:0]        probe_valid;
  logic [3:0][39:0]  probe_retire;
  logic [3:0]        probe_hit;
  logic [3:0]        reinject_valid;
  logic [3:0][39:0]  reinject_retire;
  logic [3:0]        reinject_take;
  logic              cfg_start_valid;
  logic [27:0]       cfg_start_data;
  logic              cfg_done;
  logic              row_clear_valid;
  logic [5:0]        row_clear_row;
  logic              row_clear_ack;
  logic              raster_busy;

  raster_in u_raster_in (
    .clk             (spine_clk),
    .rst_n           (spine_rst_n),
    .swept           (swept_all),
    .raster_valid    (raster_valid),
    .raster_ready    (raster_ready_q),
    .raster_data     (raster_data),
    .ras_valid       (ras_valid),
    .ras_data        (ras_data),
    .ras_credit      (ras_credit),
    .lane_check      (lane_check),
    .lane_slot_ok    (lane_slot_ok),
    .lane_issue      (lane_issue),
    .next_tile       (next_tile),
    .next_inflight   (next_inflight),
    .next_second     (next_second),
    .next_known      (next_known),
    .rwr_valid       (rwr_arm_valid_q),
    .rwr_collided    (rwr_arm_collided_q),
    .rwr_index       (rwr_index),
    .order_wait      (order_wait),
    .order_cand_valid (order_cand_valid),
    .order_cand_slice (order_cand_slice),
    .order_cand_index (order_cand_index),
    .settle_valid    (settle_valid),
    .settle_index    (settle_index),
    .probe_valid     (probe_valid),
    .probe_retire    (probe_retire),
    .probe_hit       (probe_hit),
    .reinject_valid  (reinject_valid),
    .reinject_retire (reinject_retire),
    .reinject_take   (reinject_take),
    .cfg_start_valid (cfg_start_valid),
    .cfg_start_data  (cfg_start_data),
    .cfg_done        (cfg_done),
    .row_clear_valid (row_clear_valid),
    .row_clear_row   (row_clear_row),
    .row_clear_ack   (row_clear_ack),
    .busy            (raster_busy)
  );

  tile_alloc u_tile_alloc (
    .clk           (spine_clk),
    .rst_n         (spine_rst_n),
    .lane_check    (lane_check),
    .lane_slot_ok  (lane_slot_ok),
    .lane_issue    (lane_issue),
    .next_tile     (next_tile),
    .next_inflight (next_inflight),
    .next_second   (next_second),
    .next_known    (next_known),
    .slot_busy     (slot_busy)
  );

  // CONFIGURATION RING
  logic              ring_busy;

  config_ring u_config_ring (
    .clk           (spine_clk),
    .rst_n         (spine_rst_n),
    .start_valid   (cfg_start_valid),
    .start_data    (cfg_start_data),
    .done          (cfg_done),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .busy          (ring_busy)
  );

  // RETIRE INPUT AND MAP
  logic [3:0]        lookup_miss;
  logic [3:0][11:0]  lookup_tag;
  logic [3:0]        lookup_hit;
  logic [3:0]        lookup_bit;
  logic [3:0]        map_grant_valid;
  logic [3:0][15:0]  map_grant_data;
  logic [3:0]        map_grant_pop;
  logic              map_set_valid;
  logic [11:0]       map_set_tag;
  logic              map_set_ready;
  logic              map_swept;
  logic              retire_busy;
  logic              map_busy;

  retire_in u_retire_in (
    .clk             (spine_clk),
    .rst_n           (spine_rst_n),
    .swept           (swept_all),
    .retire_valid    (retire_valid),
    .retire_ready    (retire_ready_q),
    .retire_data     (retire_data),
    .probe_valid     (probe_valid),
    .probe_retire    (probe_retire),
    .probe_hit       (probe_hit),
    .reinject_valid  (reinject_valid),
    .reinject_retire (reinject_retire),
    .reinject_take   (reinject_take),
    .lookup_miss     (lookup_miss),
    .lookup_tag      (lookup_tag),
    .lookup_hit      (lookup_hit),
    .lookup_bit      (lookup_bit),
    .ret_valid       (ret_valid),
    .ret_clear       (ret_clear),
    .ret_data        (ret_data),
    .ret_credit      (ret_credit),
    .map_grant_valid (map_grant_valid),
    .map_grant_data  (map_grant_data),
    .map_grant_pop   (map_grant_pop),
    .busy            (retire_busy)
  );

  logic              map_rd_en;
  logic [5:0]        map_rd_addr;
  logic [63:0]       map_rd_data;
  logic              map_wr_en;
  logic [5:0]        map_wr_addr;
  logic [63:0]       map_wr_data;
  logic [63:0]       map_wr_mask;

  prim_map u_prim_map (
    .clk         (spine_clk),
    .rst_n       (spine_rst_n),
    .lookup_miss (lookup_miss),
    .lookup_tag  (lookup_tag),
    .lookup_hit  (lookup_hit),
    .lookup_bit  (lookup_bit),
    .set_valid   (map_set_valid),
    .set_tag     (map_set_tag),
    .set_ready   (map_set_ready),
    .clear_valid (row_clear_valid),
    .clear_row   (row_clear_row),
    .clear_ack   (row_clear_ack),
    .ram_rd_en   (map_rd_en),
    .ram_rd_addr (map_rd_addr),
    .ram_rd_data (map_rd_data),
    .ram_wr_en   (map_wr_en),
    .ram_wr_addr (map_wr_addr),
    .ram_wr_data (map_wr_data),
    .ram_wr_mask (map_wr_mask),
    .swept       (map_swept),
    .busy        (map_busy)
  );

  sram_64x64 u_map_ram (
    .clk     (spine_clk),
    .rd_en   (map_rd_en),
    .rd_addr (map_rd_addr),
    .rd_data (map_rd_data),
    .wr_en   (map_wr_en),
    .wr_addr (map_wr_addr),
    .wr_data (map_wr_data),
    .wr_mask (map_wr_mask)
  );

  // OVERLAP QUEUES
  logic [3:0]        queue_rd_en;
  logic [3:0][6:0]   queue_rd_addr;
  logic [3:0][63:0]  queue_rd_data;
  logic [3:0]        queue_wr_en;
  logic [3:0][6:0]   queue_wr_addr;
  logic [63:0]       queue_wr_data;
  logic [3:0][63:0]  queue_wr_mask;
  logic [31:0]       check_data;
  logic              queue_busy;

  for (genvar s = 0; s < 4; s++) begin : g_check_data
    assign chk_data[s] = check_data;
  end

  overlap_queue u_overlap_queue (
    .clk              (spine_clk),
    .rst_n            (spine_rst_n),
    .rwr_valid        (rwr_arm_valid_q),
    .rwr_collided     (rwr_arm_collided_q),
    .rwr_data         (rwr_arm_data_q),
    .rwr_index        (rwr_index),
    .order_wait       (order_wait),
    .order_cand_valid (order_cand_valid),
    .order_cand_slice (order_cand_slice),
    .order_cand_index (order_cand_index),
    .col_credit       (col_credit),
    .settle_valid     (settle_valid),
    .settle_index     (settle_index),
    .map_set_valid    (map_set_valid),
    .map_set_tag      (map_set_tag),
    .map_set_ready    (map_set_ready),
    .chk_valid        (chk_valid),
    .chk_data         (check_data),
    .chk_credit       (chk_credit),
    .chk_done         (chk_done),
    .chk_released     (chk_released),
    .chk_slot         (chk_slot),
    .wake_clear_valid (wake_clear_valid),
    .wake_clear_slot  (wake_clear_slot),
    .wake_park_valid  (wake_park_valid),
    .wake_park_slot   (wake_park_slot),
    .ram_rd_en        (queue_rd_en),
    .ram_rd_addr      (queue_rd_addr),
    .ram_rd_data      (queue_rd_data),
    .ram_wr_en        (queue_wr_en),
    .ram_wr_addr      (queue_wr_addr),
    .ram_wr_data      (queue_wr_data),
    .ram_wr_mask      (queue_wr_mask),
    .busy             (queue_busy)
  );

  sram_128x64 u_queue_ram0 (
    .clk     (spine_clk),
    .rd_en   (queue_rd_en[0]),
    .rd_addr (queue_rd_addr[0]),
    .rd_data (queue_rd_data[0]),
    .wr_en   (queue_wr_en[0]),
    .wr_addr (queue_wr_addr[0]),
    .wr_data (queue_wr_data),
    .wr_mask (queue_wr_mask[0])
  );

  sram_128x64 u_queue_ram1 (
    .clk     (spine_clk),
    .rd_en   (queue_rd_en[1]),
    .rd_addr (queue_rd_addr[1]),
    .rd_data (queue_rd_data[1]),
    .wr_en   (queue_wr_en[1]),
    .wr_addr (queue_wr_addr[1]),
    .wr_data (queue_wr_data),
    .wr_mask (queue_wr_mask[1])
  );

  sram_128x64 u_queue_ram2 (
    .clk     (spine_clk),
    .rd_en   (queue_rd_en[2]),
    .rd_addr (queue_rd_addr[2]),
    .rd_data (queue_rd_data[2]),
    .wr_en   (queue_wr_en[2]),
    .wr_addr (queue_wr_addr[2]),
    .wr_data (queue_wr_data),
    .wr_mask (queue_wr_mask[2])
  );

  sram_128x64 u_queue_ram3 (
    .clk     (spine_clk),
    .rd_en   (queue_rd_en[3]),
    .rd_addr (queue_rd_addr[3]),
    .rd_data (queue_rd_data[3]),
    .wr_en   (queue_wr_en[3]),
    .wr_addr (queue_wr_addr[3]),
    .wr_data (queue_wr_data),
    .wr_mask (queue_wr_mask[3])
  );

  // GRANT MERGE
  logic              merge_busy;

  grant_merge u_grant_merge (
    .clk         (spine_clk),
    .rst_n       (spine_rst_n),
    .rst_sync_n  (rst_sync_n),
    .gnt_valid   (gnt_arm_valid_q),
    .gnt_data    (gnt_arm_data_q),
    .gnt_credit  (gnt_credit),
    .map_valid   (map_grant_valid),
    .map_data    (map_grant_data),
    .map_pop     (map_grant_pop),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant_data  (grant_data),
    .busy        (merge_busy)
  );

  // IDLE AND SWEEP STATUS
  assign swept_all = (&slice_swept) & map_swept;
  assign busy_any  = (|slice_busy) | raster_busy | retire_busy | queue_busy | map_busy | merge_busy
                     | ring_busy | (|gnt_arm_valid_q) | (|rwr_arm_valid_q);

endmodule
