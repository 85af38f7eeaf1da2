// Request queue
module dmc_req_queue #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                                    clk,
  input  logic                                    clk_gated,
  input  logic                                    clk_flags,
  input  logic                                    rst_n,

  // host request port
  input  logic                                    host_req_valid,
  output logic                                    host_req_ready,
  input  logic                                    host_req_write,
  input  logic [21:0]                             host_req_addr,
  input  logic [7:0]                              host_req_id,
  input  logic [7:0]                              host_req_crc,
  input  logic                                    init_done,

  // write buffer
  input  logic                                    wb_room,
  input  logic [4:0]                              wb_next_slot,
  input  logic                                    wb_filled,
  input  logic [4:0]                              wb_filled_slot,
  output logic                                    wb_alloc_next,
  output logic                                    wb_alloc,
  output logic [21:0]                             wb_alloc_block,

  // status and clock gate
  output logic                                    crc_fail,
  output logic                                    crc_fatal,
  output logic                                    cg_en,
  output logic                                    flags_cg_en,

  // bank state from the scheduler
  input  logic [7:0]                              bank_open,
  input  logic [7:0][13:0]                        bank_row,
  input  logic [7:0]                              row_event,
  input  logic                                    row_event_open,
  input  logic [13:0]                             row_event_row,

  // issue state from the scheduler
  input  logic [QUEUE_DEPTH-1:0]                  entry_active,
  input  logic [QUEUE_DEPTH-1:0]                  entry_free,

  // entries to the scheduler
  output logic                                    queue_busy,
  output logic [QUEUE_DEPTH-1:0]                  entry_ready,
  output logic [QUEUE_DEPTH-1:0]                  entry_write,
  output logic [QUEUE_DEPTH-1:0]                  entry_row_hit,
  output logic [QUEUE_DEPTH-1:0]                  entry_oldest,
  output logic [QUEUE_DEPTH-1:0][7:0]             entry_bank,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older,
  output logic [7:0]                              oldest_miss_bank,
  output logic [7:0]                              ready_hit_bank,
  output logic                                    oldest_hit_write,
  output logic                                    oldest_hit_read,
  output logic [QUEUE_DEPTH-1:0][21:0]            entry_block,
  output logic [QUEUE_DEPTH-1:0][7:0]             entry_id,
  output logic [QUEUE_DEPTH-1:0][7:0]             entry_crc,
  output logic [QUEUE_DEPTH-1:0][4:0]             entry_wb_slot
);

  localparam int DEPTH   = QUEUE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                    ready_q;
  logic                    accept;
  logic                    in_valid_q;
  logic                    in_write_q;
  logic [21:0]             in_addr_q;
  logic [7:0]              in_id_q;
  logic [7:0]              in_crc_q;
  logic [7:0]              in_crc_calc;
  logic                    fatal_q;
  logic                    fatal_d;
  logic                    fail_q;
  logic                    fail;
  logic                    crc_ok;
  logic                    place;
  logic                    alloc;
  logic [DEPTH-1:0]        alloc_entry;
  logic [7:0]              in_bank;
  logic                    in_row_hit;
  logic                    in_data;
  logic [DEPTH-1:0]        in_match;

  logic [DEPTH-1:0]        valid_q;
  logic [DEPTH-1:0]        write_q;
  logic [DEPTH-1:0][7:0]   bank_q;
  logic [DEPTH-1:0]        row_hit_q;
  logic [DEPTH-1:0]        data_q;
  logic [DEPTH-1:0]        ready_entry_q;
  logic [DEPTH-1:0]        oldest_q;
  logic [DEPTH-1:0][21:0]  addr_q;
  logic [DEPTH-1:0][7:0]   id_q;
  logic [DEPTH-1:0][7:0]   crc_q;
  logic [DEPTH-1:0][4:0]   slot_q;

  logic [DEPTH-1:0]        valid_d;
  logic [DEPTH-1:0][7:0]   bank_d;
  logic [DEPTH-1:0]        row_hit_d;
  logic [DEPTH-1:0]        data_d;
  logic [DEPTH-1:0]        hazard_d;
  logic [DEPTH-1:0]        ready_nofree;
  logic [DEPTH-1:0]        oldest_d;
  logic [DEPTH-1:0]        blocking;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0][DEPTH-1:0] conflict;
  logic [7:0]              oldest_miss_q;
  logic [7:0]              ready_hit_q;
  logic                    oldest_hit_write_q;
  logic                    oldest_hit_read_q;

  logic [COUNT_W-1:0]      count_q;
  logic [COUNT_W-1:0]      count_d;
  logic [COUNT_W-1:0]      count_keep;
  logic [COUNT_W-1:0]      count_more;
  logic                    room_keep;
  logic                    room_more;
  logic                    free_q;
  logic                    room;
  logic                    wb_ok;
  logic                    cg_en_q;
  logic                    flags_cg_en_q;

  // Register the request
  assign accept = host_req_valid && ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_write_q <= host_req_write;
      in_addr_q  <= host_req_addr;
      in_id_q    <= host_req_id;
      in_crc_q   <= host_req_crc;
    end
  end

  // Check the CRC
  dmc_crc8 u_crc (
    .write (in_write_q),
    .id    (in_id_q),
    .addr  (in_addr_q),
    .crc   (in_crc_calc)
  );

  // Place the request before its CRC is known
  // The entry is written in any case, and only its valid bit waits for the CRC, which is a long path.
  assign crc_ok  = in_crc_calc == in_crc_q;
  assign place   = in_valid_q && !fatal_q;
  assign alloc   = place && crc_ok;
  assign fail    = place && !crc_ok;
  assign fatal_d = fatal_q || fail;

  // Stop for good on a failure
  // Every request after the failing one is dropped, because the failing command bit cannot be trusted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fatal_q <= 1'b0;
      fail_q  <= 1'b0;
    end else begin
      fatal_q <= fatal_d;
      fail_q  <= fail;
    end
  end

  assign wb_alloc_next  = accept && host_req_write;
  assign wb_alloc       = alloc && in_write_q;
  assign wb_alloc_block = in_addr_q;

  // Pick the lowest free entry
  always_comb begin
    alloc_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        alloc_entry = '0;
        alloc_entry[i] = 1'b1;
      end
    end
  end

  // Compare the request with the queue
  assign in_bank    = 8'b1 << in_addr_q[7:5];
  assign in_row_hit = bank_open[in_addr_q[7:5]] && (bank_row[in_addr_q[7:5]] == in_addr_q[21:8]);
  assign in_data    = !in_write_q || (wb_filled && (wb_filled_slot == wb_next_slot));
  assign blocking   = valid_q & ~entry_active;

  for (genvar j = 0; j < DEPTH; j++) begin : g_match
    logic same_block;
    logic same_read_id;

    assign same_block   = addr_q[j] == in_addr_q;
    assign same_read_id = !write_q[j] && !in_write_q && (id_q[j] == in_id_q);
    assign in_match[j]  = same_block || same_read_id;
  end

  // Record conflicting pairs
  // A pair is set when the younger entry is written and only holds back the younger one.
  for (genvar i = 0; i < DEPTH; i++) begin : g_conflict_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_conflict_col
      if (i < j) begin : g_pair
        logic conflict_q;

        always_ff @(posedge clk_gated) begin
          if (place && alloc_entry[j]) begin
            conflict_q <= in_match[i];
          end else if (place && alloc_entry[i]) begin
            conflict_q <= in_match[j];
          end
        end

        assign conflict[i][j] = conflict_q;
        assign conflict[j][i] = conflict_q;
      end else if (i == j) begin : g_self
        assign conflict[i][j] = 1'b0;
      end
    end
  end

  // Order the entries
  dmc_queue_age #(
    .DEPTH (DEPTH)
  ) u_age (
    .clk         (clk_gated),
    .alloc       (place),
    .alloc_entry (alloc_entry),
    .older       (older)
  );

  // Update the entry flags
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             written;
    logic             entered;
    logic             row_changed;
    logic             filled;
    logic [DEPTH-1:0] older_blocking;

    assign written     = place && alloc_entry[i];
    assign entered     = written && crc_ok;
    assign row_changed = |(row_event & bank_q[i]);
    assign filled      = wb_filled && write_q[i] && (wb_filled_slot == slot_q[i]);

    for (genvar j = 0; j < DEPTH; j++) begin : g_older
      assign older_blocking[j] = older[j][i] && conflict[i][j] && blocking[j];
    end

    // Make a new entry ready one cycle after it is written
    // This keeps the CRC result off the flags, and the conflict pairs are in place by then.
    assign valid_d[i]      = entered || (valid_q[i] && !entry_free[i]);
    assign bank_d[i]       = written ? in_bank : bank_q[i];
    assign hazard_d[i]     = |older_blocking;
    assign data_d[i]       = written ? in_data : (data_q[i] || filled);
    assign ready_nofree[i] = valid_q[i] && !hazard_d[i] && data_d[i];

    always_comb begin
      row_hit_d[i] = row_hit_q[i];
      if (written) begin
        row_hit_d[i] = in_row_hit;
      end else if (row_changed) begin
        row_hit_d[i] = row_event_open && (addr_q[i][21:8] == row_event_row);
      end
    end

    always_ff @(posedge clk_flags or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[i]       <= 1'b0;
        row_hit_q[i]     <= 1'b0;
        data_q[i]        <= 1'b0;
        ready_entry_q[i] <= 1'b0;
      end else begin
        valid_q[i]       <= valid_d[i];
        row_hit_q[i]     <= row_hit_d[i];
        data_q[i]        <= data_d[i];
        ready_entry_q[i] <= ready_nofree[i] && !entry_free[i];
      end
    end

    // Write the payload, and the flags that change only with it, on the gated clock. None needs a
    // reset, because each is read only while its entry is valid.
    always_ff @(posedge clk_gated) begin
      if (written) begin
        write_q[i] <= in_write_q;
        bank_q[i]  <= in_bank;
        addr_q[i]  <= in_addr_q;
        id_q[i]    <= in_id_q;
        crc_q[i]   <= in_crc_q;
        slot_q[i]  <= in_write_q ? wb_next_slot : 5'd0;
      end
    end
  end

  // Find the oldest entry and where it needs a PRE
  dmc_queue_oldest #(
    .DEPTH (DEPTH)
  ) u_oldest (
    .request (valid_q),
    .older   (older),
    .grant   (oldest_d)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [DEPTH-1:0] in_bank_b;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign in_bank_b[i] = bank_d[i][b];
    end

    always_ff @(posedge clk_flags or negedge rst_n) begin
      if (!rst_n) begin
        oldest_miss_q[b] <= 1'b0;
        ready_hit_q[b]   <= 1'b0;
      end else begin
        oldest_miss_q[b] <= |(oldest_d & ~row_hit_d & in_bank_b);
        ready_hit_q[b]   <= |(ready_nofree & row_hit_d & in_bank_b);
      end
    end
  end

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      oldest_q <= '0;
    end else begin
      oldest_q <= oldest_d;
    end
  end

  // Flag an oldest entry that hits its row and waits for the bus to turn
  // Younger bursts of the other direction then hold back, because a steady stream of them keeps the
  // turnaround time from ever passing.
  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      oldest_hit_write_q <= 1'b0;
      oldest_hit_read_q  <= 1'b0;
    end else begin
      oldest_hit_write_q <= |(oldest_d & ready_nofree & row_hit_d & write_q);
      oldest_hit_read_q  <= |(oldest_d & ready_nofree & row_hit_d & ~write_q);
    end
  end

  // Count the entries
  // A freed entry is subtracted one cycle late, and a request is counted before its CRC is known.
  // Both keep the count on the safe side, and a failing request stops the port anyway.
  assign count_keep = count_q - COUNT_W'(free_q);
  assign count_more = count_keep + COUNT_W'(1);
  assign count_d    = place ? count_more : count_keep;

  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      free_q  <= 1'b0;
    end else begin
      count_q <= count_d;
      free_q  <= |entry_free;
    end
  end

  // Open the port for one more request beyond the one in the input register
  // A write holds the port for two cycles, so that the write buffer sees each allocation before the next.
  assign room_keep = count_keep <= COUNT_W'(accept ? DEPTH - 2 : DEPTH - 1);
  assign room_more = count_keep <= COUNT_W'(accept ? DEPTH - 3 : DEPTH - 2);
  assign room      = place ? room_more : room_keep;
  assign wb_ok     = wb_room && !(accept && host_req_write) && !(place && in_write_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      cg_en_q <= 1'b0;
    end else begin
      ready_q <= init_done && !fatal_d && room && wb_ok;
      cg_en_q <= accept && !fatal_q;
    end
  end

  // Open the flags' clock while the queue holds or takes a request
  // The enable is registered a cycle ahead of the edge it opens. A flag changes at an edge only when
  // the cycle before holds a valid entry or a placed request, and either follows from an accepted
  // request or a valid entry one cycle earlier still. Flags of an empty queue stay as they are, and
  // the stale row-hit and data flags of free entries are written again with each new entry. The gate
  // stays open in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_cg_en_q <= 1'b1;
    end else begin
      flags_cg_en_q <= accept || in_valid_q || (|valid_q);
    end
  end

  // Drive the outputs
  assign host_req_ready   = ready_q;
  assign crc_fail         = fail_q;
  assign crc_fatal        = fatal_q;
  assign cg_en            = cg_en_q;
  assign flags_cg_en      = flags_cg_en_q;
  assign queue_busy       = in_valid_q || (|valid_q);
  assign entry_ready      = ready_entry_q;
  assign entry_write      = write_q;
  assign entry_row_hit    = row_hit_q;
  assign entry_oldest     = oldest_q;
  assign entry_bank       = bank_q;
  assign entry_older      = older;
  assign oldest_miss_bank = oldest_miss_q;
  assign ready_hit_bank   = ready_hit_q;
  assign oldest_hit_write = oldest_hit_write_q;
  assign oldest_hit_read  = oldest_hit_read_q;
  assign entry_block      = addr_q;
  assign entry_id         = id_q;
  assign entry_crc        = crc_q;
  assign entry_wb_slot    = slot_q;

endmodule
