// Overlap queues: per-slot linked lists over a 512-entry pool, head checks and releases.
module overlap_queue (
  input  logic                   clk,
  input  logic                   rst_n,

  // RASTER RESULTS
  input  logic [3:0]             rwr_valid,
  input  logic [3:0]             rwr_collided,
  input  logic [3:0][31:0]       rwr_data,
  input  logic [3:0][3:0]        rwr_index,
  input  logic [3:0][7:0]        order_wait,
  output logic                   order_cand_valid,
  output logic [1:0]             order_cand_slice,
  output logic [2:0]             order_cand_index,
  output logic [3:0]             col_credit,

  // FENCE SETTLES AND MAP SETS
  output logic [3:0]             settle_valid,
  output logic [3:0][3:0]        settle_index,
  output logic                   map_set_valid,
  output logic [11:0]            map_set_tag,
  input  logic                   map_set_ready,

  // HEAD CHECKS
  output logic [3:0]             chk_valid,
  output logic [31:0]            chk_data,
  input  logic [3:0]             chk_credit,
  input  logic [3:0]             chk_done,
  input  logic [3:0]             chk_released,
  input  logic [3:0][5:0]        chk_slot,

  // WAKE-UPS
  input  logic [3:0]             wake_clear_valid,
  input  logic [3:0][5:0]        wake_clear_slot,
  input  logic [3:0]             wake_park_valid,
  input  logic [3:0][5:0]        wake_park_slot,

  // SRAMS
  output logic [3:0]             ram_rd_en,
  output logic [3:0][6:0]        ram_rd_addr,
  input  logic [3:0][63:0]       ram_rd_data,
  output logic [3:0]             ram_wr_en,
  output logic [3:0][6:0]        ram_wr_addr,
  output logic [63:0]            ram_wr_data,
  output logic [3:0][63:0]       ram_wr_mask,

  output logic                   busy
);

  // Entry word: {tile[9:6], tag[11:0], quad[5:0], cov[3:0], next[8:0]} in bits [34:0].
  // A pointer is {sram[1:0], index[6:0]}. Every list ends in a preallocated free
  // entry, its tail, so a list is empty exactly when its head and tail are equal,
  // and an append is one write. Heads stay in the SRAMs. A check reads the head
  // entry, and a release reads it again to follow its next pointer.
  //
  // Free entries of each SRAM are handed out first from the never-used ones,
  // then from a ring of returned indices kept in bits [41:35] of the same
  // SRAM's rows, row r holding ring place r. One index a SRAM is fetched ahead.

  // Report FIFOs
  logic [2:0]   report_count [4];     // FIFOs {fence index, quad} in g_report
  logic [1:0]   append_last_q;
  logic [3:0]   col_credit_q;

  // Lists
  logic [63:0][8:0]  head_q;
  logic [63:0][8:0]  tail_q;
  logic [63:0]  need_q;               // the head wants a check
  logic [63:0]  busy_q;               // a check or a release is under way
  logic [63:0]  pop_q;                // released, the head is still to advance

  // Append candidate: picked with its tail in one cycle, appended from the next
  logic         cand_valid_q;
  logic [1:0]   cand_slice_q;
  logic [35:0]  cand_report_q;
  logic [8:0]   cand_tail_q;

  // Append write
  logic         wr_en_q;
  logic [8:0]   wr_ptr_q;
  logic [34:0]  wr_data_q;

  // Free entries, per SRAM
  logic [7:0]        fresh_q [4];      // next never-used entry, 128 when none is left
  logic [6:0]        ring_rd_q [4];
  logic [6:0]        ring_wr_q [4];
  logic [7:0]        ring_count_q [4]; // returned indices not yet fetched
  logic [3:0]        spare_valid_q;    // an index fetched ahead
  logic [6:0]        spare_q [4];
  logic [3:0]        fetch_q;          // ring read waiting for the SRAM's read port
  logic [6:0]        fetch_addr_q [4];
  logic [3:0]        fetch_wait_q;     // its data this cycle
  logic              return_q;         // ring write of a released entry
  logic [1:0]        return_sram_q;
  logic [6:0]        return_addr_q;
  logic [6:0]        return_index_q;

  // Head reads: address, then data
  logic [5:0]   pick_last_q;
  logic         rd_q;
  logic         rd_pop_q;
  logic [8:0]   rd_ptr_q;
  logic [5:0]   rd_slot_q;
  logic         ld_q;
  logic         ld_pop_q;
  logic [8:0]   ld_ptr_q;
  logic [5:0]   ld_slot_q;

  // Check output
  logic [1:0]   check_credit_q [4];
  logic [3:0]   chk_valid_q;
  logic [31:0]  chk_data_q;

  // TREE PRIORITY ENCODERS
  function automatic logic [6:0] first_of_64(input logic [63:0] bits);
    logic [31:0]      any1;
    logic [31:0][0:0] at1;
    logic [15:0]      any2;
    logic [15:0][1:0] at2;
    logic [7:0]       any3;
    logic [7:0][2:0]  at3;
    logic [3:0]       any4;
    logic [3:0][3:0]  at4;
    logic [1:0]       any5;
    logic [1:0][4:0]  at5;
    for (int k = 0; k < 32; k++) begin
      any1[k] = bits[2*k] | bits[2*k+1];
      at1[k]  = !bits[2*k];
    end
    for (int k = 0; k < 16; k++) begin
      any2[k] = any1[2*k] | any1[2*k+1];
      at2[k]  = any1[2*k] ? {1'b0, at1[2*k]} : {1'b1, at1[2*k+1]};
    end
    for (int k = 0; k < 8; k++) begin
      any3[k] = any2[2*k] | any2[2*k+1];
      at3[k]  = any2[2*k] ? {1'b0, at2[2*k]} : {1'b1, at2[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      any4[k] = any3[2*k] | any3[2*k+1];
      at4[k]  = any3[2*k] ? {1'b0, at3[2*k]} : {1'b1, at3[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      any5[k] = any4[2*k] | any4[2*k+1];
      at5[k]  = any4[2*k] ? {1'b0, at4[2*k]} : {1'b1, at4[2*k+1]};
    end
    return {any5[0] | any5[1], any5[0] ? {1'b0, at5[0]} : {1'b1, at5[1]}};
  endfunction

  // Slots are decoded in two halves of three bits. A 64-way read is a
  // one-hot select on the decoded slot, which maps to far fewer cells than a
  // mux tree.
  function automatic logic [63:0] slot_decode(input logic valid, input logic [5:0] slot);
    logic [7:0] high;
    logic [7:0] low;
    for (int k = 0; k < 8; k++) begin
      high[k] = valid && (slot[5:3] == 3'(k));
      low[k]  = slot[2:0] == 3'(k);
    end
    for (int n = 0; n < 64; n++) begin
      slot_decode[n] = high[n / 8] && low[n % 8];
    end
  endfunction

  // PORT VIEWS
  logic [31:0]  report_in [4];
  logic [3:0]   report_index [4];
  logic [5:0]   done_slot [4];
  logic [5:0]   clear_slot [4];
  logic [5:0]   park_slot [4];
  logic [34:0]  read_word;
  logic [63:0]  read_data [4];

  for (genvar s = 0; s < 4; s++) begin : g_view
    assign report_in[s]    = rwr_data[s];
    assign report_index[s] = rwr_index[s];
    assign done_slot[s]    = chk_slot[s];
    assign clear_slot[s]   = wake_clear_slot[s];
    assign park_slot[s]    = wake_park_slot[s];
    assign read_data[s]    = ram_rd_data[s];
  end

  assign read_word = read_data[ld_ptr_q[8:7]][34:0];

  // LIST STATUS
  logic [63:0]  nonempty;

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      nonempty[n] = head_q[n] != tail_q[n];
    end
  end

  // FREE ENTRIES
  logic [3:0]   free_any;
  logic [6:0]   free_index [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      free_any[j]   = !fresh_q[j][7] || spare_valid_q[j];
      free_index[j] = !fresh_q[j][7] ? fresh_q[j][6:0] : spare_q[j];
    end
  end

  // APPEND
  // One append a cycle. A candidate is taken round robin over the slices'
  // report FIFOs whose head has no older quad of its slot unsettled in
  // another slice, together with its slot's tail, and appended from the next
  // cycle on. The new tail comes from the SRAM after the old tail's, or the
  // next one round with a free entry, so a busy slot spreads over the pool.
  logic [35:0]  report_head [4];
  logic [3:0]   report_ready;
  logic [3:0]   report_wait;
  logic         load;
  logic         found;
  logic [1:0]   pick_slice;
  logic [35:0]  pick_report;
  logic [5:0]   pick_tail_slot;
  logic         append;
  logic [1:0]   append_slice;
  logic [35:0]  append_report;
  logic [5:0]   append_slot;
  logic [8:0]   append_tail;
  logic         alloc_found;
  logic [1:0]   alloc_sram;
  logic [8:0]   alloc_ptr;

  // REPORT FIFOS
  // The slice bits of the quad and the top bit of the fence index are known,
  // so they are not kept.
  for (genvar s = 0; s < 4; s++) begin : g_report
    logic [3:0][35:0] entry_q;
    logic [1:0]       rd_q;
    logic [1:0]       wr_q;
    logic [2:0]       count_q;
    logic             wait_q;           // the head waits for older quads of its slot
    logic [35:0]      entry;
    logic [35:0]      entry_after;
    logic [2:0]       stay_index;
    logic [2:0]       next_index;
    logic             push;
    logic             pull;

    assign entry           = entry_q[rd_q];
    assign entry_after     = entry_q[rd_q + 2'd1];
    assign report_head[s]  = {1'b0, entry[34:20], 1'(s >> 1), entry[18:17], 1'(s & 1), entry[15:0]};
    assign report_ready[s] = count_q != 3'd0;
    assign report_count[s] = count_q;
    assign report_wait[s]  = wait_q;
    assign push = rwr_valid[s] && rwr_collided[s];
    assign pull = load && (pick_slice == 2'(s));

    // Fence entry of the head in the next cycle, without and with a pull
    assign stay_index = (count_q != 3'd0) ? entry[34:32] : report_index[s][2:0];
    assign next_index = (count_q >= 3'd2) ? entry_after[34:32] : report_index[s][2:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_q         <= '0;
        rd_q            <= '0;
        wr_q            <= '0;
        count_q         <= '0;
        wait_q          <= 1'b1;
        col_credit_q[s] <= 1'b0;
      end else begin
        if (push) begin
          entry_q[wr_q] <= {report_index[s], report_in[s]};
          wr_q          <= wr_q + 2'd1;
        end
        if (pull) begin
          rd_q <= rd_q + 2'd1;
        end
        count_q         <= count_q + 3'(push) - 3'(pull);
        wait_q          <= pull ? order_wait[s][next_index] : order_wait[s][stay_index];
        col_credit_q[s] <= pull;
      end
    end
  end

  always_comb begin
    found      = 1'b0;
    pick_slice = '0;
    for (int k = 1; k <= 4; k++) begin
      logic [1:0] s;
      s = append_last_q + 2'(k);
      if (!found && report_ready[s] && !report_wait[s]) begin
        found      = 1'b1;
        pick_slice = s;
      end
    end
    pick_report    = report_head[pick_slice];
    pick_tail_slot = pick_report[27:22];
  end

  // Tail of the picked report's slot
  logic [63:0]  pick_tail_slots;
  logic [8:0]   pick_tail;

  always_comb begin
    pick_tail_slots = slot_decode(1'b1, pick_tail_slot);
    pick_tail       = '0;
    for (int n = 0; n < 64; n++) begin
      pick_tail = pick_tail | ({9{pick_tail_slots[n]}} & tail_q[n]);
    end
  end

  always_comb begin
    append_slice  = cand_slice_q;
    append_report = cand_report_q;
    append_slot   = append_report[27:22];
    append_tail   = cand_tail_q;

    alloc_found = 1'b0;
    alloc_sram  = '0;
    for (int k = 1; k <= 4; k++) begin
      logic [1:0] j;
      j = append_tail[8:7] + 2'(k);
      if (!alloc_found && free_any[j]) begin
        alloc_found = 1'b1;
        alloc_sram  = j;
      end
    end
    alloc_ptr = {alloc_sram, free_index[alloc_sram]};

    // A release that returns an entry to the tail's SRAM takes its write port.
    append = cand_valid_q && alloc_found && map_set_ready
             && !(ld_q && ld_pop_q && (ld_ptr_q[8:7] == append_tail[8:7]));
  end

  // The candidate is appended before any later pick, so quads that wait for
  // it may be picked from the next cycle on.
  assign order_cand_valid = cand_valid_q;
  assign order_cand_slice = cand_slice_q;
  assign order_cand_index = cand_report_q[34:32];

  assign map_set_valid = append;
  assign map_set_tag   = append_report[11:0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      settle_valid[s] = append && (append_slice == 2'(s));
      settle_index[s] = cand_report_q[35:32];
    end
  end

  // The candidate's tail stays valid while it waits, because only the
  // candidate appends. An append in the cycle it is taken is forwarded.
  assign load = found && (!cand_valid_q || append);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_last_q <= '0;
      cand_valid_q  <= 1'b0;
      cand_slice_q  <= '0;
      cand_report_q <= '0;
      cand_tail_q   <= '0;
    end else begin
      if (load) begin
        append_last_q <= pick_slice;
        cand_slice_q  <= pick_slice;
        cand_report_q <= pick_report;
        if (append && (append_slot == pick_tail_slot)) begin
          cand_tail_q <= alloc_ptr;
        end else begin
          cand_tail_q <= pick_tail;
        end
      end
      if (load) begin
        cand_valid_q <= 1'b1;
      end else if (append) begin
        cand_valid_q <= 1'b0;
      end
    end
  end

  assign col_credit = col_credit_q;

  // HEAD READS
  // One read a cycle, round robin over the slots: a release follows its head's
  // next pointer, and a check fetches its head to send it to the head's slice.
  logic [63:0]  request;
  logic         pick;
  logic [5:0]   pick_slot;

  always_comb begin
    logic [63:0] upper;
    logic [6:0]  first_upper;
    logic [6:0]  first_any;
    request = pop_q | (need_q & ~busy_q & nonempty);
    for (int n = 0; n < 64; n++) begin
      upper[n] = request[n] && (6'(n) > pick_last_q);
    end
    first_upper = first_of_64(upper);
    first_any   = first_of_64(request);
    pick      = first_any[6];
    pick_slot = first_upper[6] ? first_upper[5:0] : first_any[5:0];
  end

  // Head of the picked slot
  logic [63:0]  pick_slots;
  logic [8:0]   pick_head;

  always_comb begin
    pick_slots = slot_decode(pick, pick_slot);
    pick_head  = '0;
    for (int n = 0; n < 64; n++) begin
      pick_head = pick_head | ({9{pick_slots[n]}} & head_q[n]);
    end
  end

  // Read data: a release or a check of the slot loaded two cycles earlier.
  logic [1:0]   head_slice;
  logic         send;
  logic         drop;

  assign head_slice = {read_word[16], read_word[13]};
  assign send = ld_q && !ld_pop_q && (check_credit_q[head_slice] != 2'd0);
  assign drop = ld_q && !ld_pop_q && (check_credit_q[head_slice] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_last_q <= '0;
      rd_q        <= 1'b0;
      rd_pop_q    <= 1'b0;
      rd_ptr_q    <= '0;
      rd_slot_q   <= '0;
      ld_q        <= 1'b0;
      ld_pop_q    <= 1'b0;
      ld_ptr_q    <= '0;
      ld_slot_q   <= '0;
      chk_valid_q <= '0;
      chk_data_q  <= '0;
      for (int s = 0; s < 4; s++) begin
        check_credit_q[s] <= 2'd2;
      end
    end else begin
      rd_q <= pick;
      if (pick) begin
        pick_last_q <= pick_slot;
        rd_pop_q    <= pop_q[pick_slot];
        rd_ptr_q    <= pick_head;
        rd_slot_q   <= pick_slot;
      end
      ld_q <= rd_q;
      if (rd_q) begin
        ld_pop_q  <= rd_pop_q;
        ld_ptr_q  <= rd_ptr_q;
        ld_slot_q <= rd_slot_q;
      end

      // Check {tile, quad, cov, tag}
      for (int s = 0; s < 4; s++) begin
        chk_valid_q[s]    <= send && (head_slice == 2'(s));
        check_credit_q[s] <= check_credit_q[s] - 2'(send && (head_slice == 2'(s))) + 2'(chk_credit[s]);
      end
      if (send) begin
        chk_data_q <= {read_word[34:31], ld_slot_q, read_word[18:9], read_word[30:19]};
      end
    end
  end

  assign chk_valid = chk_valid_q;
  assign chk_data  = chk_data_q;

  // SLOT EVENTS
  logic [63:0]  done_slots;
  logic [63:0]  released_slots;
  logic [63:0]  wake_slots;
  logic [63:0]  append_slots;
  logic [63:0]  load_slots;

  // A slot has one check at a time, so at most one slice reports it done.
  always_comb begin
    done_slots     = '0;
    released_slots = '0;
    wake_slots     = '0;
    for (int s = 0; s < 4; s++) begin
      done_slots     = done_slots | slot_decode(chk_done[s], done_slot[s]);
      released_slots = released_slots | slot_decode(chk_done[s] && chk_released[s], done_slot[s]);
      wake_slots     = wake_slots | slot_decode(wake_clear_valid[s], clear_slot[s])
                       | slot_decode(wake_park_valid[s], park_slot[s]);
    end
    append_slots = slot_decode(append, append_slot);
    load_slots   = slot_decode(ld_q, ld_slot_q);
  end

  // LIST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Slot n starts with its preallocated tail at entry n / 4 of SRAM n % 4.
      for (int n = 0; n < 64; n++) begin
        head_q[n] <= {2'(n % 4), 7'(n / 4)};
        tail_q[n] <= {2'(n % 4), 7'(n / 4)};
      end
      need_q  <= '0;
      busy_q  <= '0;
      pop_q   <= '0;
      wr_en_q <= 1'b0;
      wr_ptr_q  <= '0;
      wr_data_q <= '0;
    end else begin
      // append: entry at the old tail, a fresh tail behind it
      wr_en_q <= append;
      if (append) begin
        wr_ptr_q  <= append_tail;
        wr_data_q <= {append_report[31:28], append_report[11:0], append_report[21:12], alloc_ptr};
      end

      for (int n = 0; n < 64; n++) begin
        if (append_slots[n]) begin
          tail_q[n] <= alloc_ptr;
        end

        // a release advances the head to the entry that its read returned
        if (load_slots[n] && ld_pop_q) begin
          head_q[n] <= read_word[8:0];
        end

        // The check of a new head reads its entry no earlier than two edges
        // after the append decision, so the entry's write has landed.
        if (pick_slots[n]) begin
          if (pop_q[n]) begin
            pop_q[n] <= 1'b0;
          end else begin
            need_q[n] <= 1'b0;
            busy_q[n] <= 1'b1;
          end
        end
        if (load_slots[n] && (ld_pop_q || drop)) begin
          busy_q[n] <= 1'b0;
        end
        if (done_slots[n]) begin
          if (released_slots[n]) begin
            pop_q[n] <= 1'b1;
          end else begin
            busy_q[n] <= 1'b0;
          end
        end
        // The candidate's tail is its slot's tail, so an append finds the
        // list empty exactly when the slot's head and tail are equal.
        if ((append_slots[n] && !nonempty[n]) || wake_slots[n] || (load_slots[n] && (ld_pop_q || drop))) begin
          need_q[n] <= 1'b1;
        end
      end

    end
  end

  // FREE RINGS
  // A released entry goes into its SRAM's ring in the cycle it is released.
  // A fetch reads the oldest ring place, two edges or more after that place
  // was written. It waits while a head read takes the SRAM's read port.
  logic [3:0]   fetch;
  logic [3:0]   fetch_go;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fetch[j]    = !spare_valid_q[j] && !fetch_q[j] && !fetch_wait_q[j] && (ring_count_q[j] != 8'd0);
      fetch_go[j] = fetch_q[j] && !(rd_q && (rd_ptr_q[8:7] == 2'(j)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        fresh_q[j]      <= 8'd16;
        ring_rd_q[j]    <= '0;
        ring_wr_q[j]    <= '0;
        ring_count_q[j] <= '0;
        spare_q[j]      <= '0;
        fetch_addr_q[j] <= '0;
      end
      spare_valid_q  <= '0;
      fetch_q        <= '0;
      fetch_wait_q   <= '0;
      return_q       <= 1'b0;
      return_sram_q  <= '0;
      return_addr_q  <= '0;
      return_index_q <= '0;
    end else begin
      return_q <= ld_q && ld_pop_q;
      if (ld_q && ld_pop_q) begin
        return_sram_q  <= ld_ptr_q[8:7];
        return_addr_q  <= ring_wr_q[ld_ptr_q[8:7]];
        return_index_q <= ld_ptr_q[6:0];
      end

      for (int j = 0; j < 4; j++) begin
        logic take;
        logic give;
        take = append && (alloc_sram == 2'(j));
        give = ld_q && ld_pop_q && (ld_ptr_q[8:7] == 2'(j));

        if (take && !fresh_q[j][7]) begin
          fresh_q[j] <= fresh_q[j] + 8'd1;
        end
        if (take && fresh_q[j][7]) begin
          spare_valid_q[j] <= 1'b0;
        end
        if (give) begin
          ring_wr_q[j] <= ring_wr_q[j] + 7'd1;
        end

        fetch_q[j]      <= fetch[j] || (fetch_q[j] && !fetch_go[j]);
        fetch_wait_q[j] <= fetch_go[j];
        if (fetch[j]) begin
          fetch_addr_q[j] <= ring_rd_q[j];
          ring_rd_q[j]    <= ring_rd_q[j] + 7'd1;
        end
        ring_count_q[j] <= ring_count_q[j] + 8'(give) - 8'(fetch[j]);
        if (fetch_wait_q[j]) begin
          spare_valid_q[j] <= 1'b1;
          spare_q[j]       <= read_data[j][41:35];
        end
      end
    end
  end

  // SRAM PORTS
  // An append and a ring write of one cycle are never in the same SRAM.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic entry_write;
      logic ring_write;
      entry_write    = wr_en_q && (wr_ptr_q[8:7] == 2'(j));
      ring_write     = return_q && (return_sram_q == 2'(j));
      ram_rd_en[j]   = (rd_q && (rd_ptr_q[8:7] == 2'(j))) || fetch_go[j];
      ram_rd_addr[j] = fetch_go[j] ? fetch_addr_q[j] : rd_ptr_q[6:0];
      ram_wr_en[j]   = entry_write || ring_write;
      ram_wr_addr[j] = entry_write ? wr_ptr_q[6:0] : return_addr_q;
      ram_wr_mask[j] = {22'd0, {7{ring_write}}, {35{entry_write}}};
    end
  end

  assign ram_wr_data = {22'd0, return_index_q, wr_data_q};

  always_comb begin
    busy = (request != '0) || (busy_q != '0) || rd_q || ld_q || wr_en_q || (chk_valid_q != '0) || cand_valid_q;
    for (int s = 0; s < 4; s++) begin
      if (report_count[s] != 3'd0) begin
        busy = 1'b1;
      end
    end
  end

endmodule
