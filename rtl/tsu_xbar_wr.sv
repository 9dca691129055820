// Write crossbar

module tsu_xbar_wr #(
  parameter int SLOTS = 8,
  parameter int LANES = 4,
  parameter int WRITE_DEPTH = 4
) (
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,
  output logic                                clock_enable,

  input  logic [LANES-1:0]                    arr_wr_valid,
  input  logic [11*LANES-1:0]                 arr_wr_addr,
  input  logic [64*LANES-1:0]                 arr_wr_data,
  output logic [LANES-1:0]                    arr_wr_ready,

  output logic [SLOTS-1:0]                    ring_wr_en,
  output logic [SLOTS-1:0][6:0]               ring_wr_addr,
  output logic [SLOTS-1:0][63:0]              ring_wr_data,
  output logic [SLOTS-1:0]                    ring_wr_restore,
  output logic [SLOTS-1:0][1:0]               ring_wr_tag,

  input  logic [1:0]                          command_count,

  input  logic [SLOTS-1:0]                    ring_hold,
  input  logic [SLOTS-1:0]                    row_end_hold,
  input  logic [SLOTS-1:0]                    row_active,
  input  logic [SLOTS-1:0][6:0]               row_first_word,
  input  logic [SLOTS-1:0][6:0]               row_last_word,
  input  logic [SLOTS-1:0][6:0]               row_next_first_word,
  input  logic [SLOTS-1:0][6:0]               row_next_last_word,
  input  logic [SLOTS-1:0]                    row_final,
  input  logic [SLOTS-1:0]                    row_next_final,
  input  logic [SLOTS-1:0]                    row_lead,
  input  logic [SLOTS-1:0][1:0]               tile_number,
  output logic [SLOTS-1:0]                    plain_queued,

  input  logic [3:0]                          restore_valid,
  input  logic [3:0][3:0]                     restore_slot,
  input  logic [3:0][6:0]                     restore_word,
  input  logic [3:0][63:0]                    restore_data,
  input  logic [3:0]                          restore_row_end,
  output logic [3:0]                          restore_grant,

  output logic [LANES*WRITE_DEPTH-1:0]        wr_queue_valid,
  output logic [LANES*WRITE_DEPTH-1:0][10:0]  wr_queue_addr,
  output logic [LANES*WRITE_DEPTH-1:0]        wr_queue_push,
  output logic [LANES-1:0][10:0]              wr_in_addr,
  output logic [SLOTS-1:0]                    wr_row_end,
  output logic                                wr_slot_error
);

  localparam int CACHES = 4;
  localparam int POINTER_BITS = $clog2(WRITE_DEPTH);
  localparam int REQUESTERS = LANES + 1;
  localparam int RESTORE = LANES;
  localparam int WRITES = LANES * WRITE_DEPTH;

  // Lane queues, on the ungated clock
  logic [LANES-1:0][WRITE_DEPTH-1:0]             entry_valid;
  logic [LANES-1:0][WRITE_DEPTH-1:0][3:0]        entry_slot;
  logic [LANES-1:0][WRITE_DEPTH-1:0][6:0]        entry_word;
  logic [LANES-1:0][WRITE_DEPTH-1:0][SLOTS-1:0]  entry_target;
  logic [LANES-1:0][WRITE_DEPTH-1:0]             entry_error;
  logic [LANES-1:0][WRITE_DEPTH-1:0][63:0]       entry_data;
  logic [LANES-1:0][WRITE_DEPTH-1:0][1:0]        entry_tag;
  logic [LANES-1:0][POINTER_BITS-1:0]            read_pointer;
  logic [LANES-1:0][POINTER_BITS-1:0]            write_pointer;
  logic [LANES-1:0]                              ready;
  logic [LANES-1:0]                              push;
  logic [LANES-1:0]                              pop;
  logic [LANES-1:0]                              drop;
  logic [LANES-1:0]                              lane_granted;
  logic [LANES-1:0][WRITE_DEPTH-1:0][WRITES-1:0] entry_wait;
  logic [WRITES-1:0]                             entry_pop;
  logic [LANES-1:0][10:0]                        in_addr;
  logic [LANES-1:0]                              head_wait;

  logic [LANES-1:0]                              head_valid;
  logic [LANES-1:0]                              head_load;
  logic [LANES-1:0][6:0]                         head_word;
  logic [LANES-1:0][SLOTS-1:0]                   head_target;
  logic [LANES-1:0]                              head_error;
  logic [LANES-1:0][63:0]                        head_data;
  logic [LANES-1:0][1:0]                         head_tag;
  logic [LANES-1:0][SLOTS-1:0]                   head_plain;
  logic [LANES-1:0][WRITE_DEPTH-1:0]             entry_plain;
  logic [LANES-1:0]                              head_row_end;
  logic [LANES-1:0][WRITE_DEPTH-1:0]             entry_row_end;

  // Arbitration and write ports, on the gated clock
  logic [SLOTS-1:0][REQUESTERS-1:0]              request;
  logic [SLOTS-1:0][REQUESTERS-1:0]              grant;
  logic [SLOTS-1:0][REQUESTERS-1:0]              priority_mask;
  logic [SLOTS-1:0]                              port_row_end;
  logic [SLOTS-1:0]                              blocked;
  logic                                          slot_error_pulse;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]              in_slot;
    logic [6:0]              in_word;
    logic [POINTER_BITS-1:0] next_pointer;
    logic [WRITE_DEPTH-1:0]  push_slot;
    logic                    in_error;
    logic [SLOTS-1:0]        in_target;
    logic                    push_empty;
    logic                    stay_valid;
    logic [6:0]              stay_word;
    logic [SLOTS-1:0]        stay_target;
    logic                    stay_error;
    logic [1:0]              stay_tag;
    logic                    advance_valid;
    logic [6:0]              advance_word;
    logic [SLOTS-1:0]        advance_target;
    logic                    advance_error;
    logic [1:0]              advance_tag;
    logic [WRITE_DEPTH-1:0][1:0] entry_tile;

    assign in_addr[lane] = arr_wr_addr[11*lane +: 11];
    assign wr_in_addr[lane] = in_addr[lane];
    assign in_slot = in_addr[lane][10:7];
    assign in_word = in_addr[lane][6:0];
    assign push[lane] = arr_wr_valid[lane] & ready[lane];
    assign push_empty = push[lane] & (write_pointer[lane] == read_pointer[lane]);
    assign push_slot = push[lane] ? WRITE_DEPTH'(1) << write_pointer[lane] : '0;
    assign next_pointer = POINTER_BITS'((32'(read_pointer[lane]) + 1) % WRITE_DEPTH);
    assign in_error = (32'(in_slot) >= SLOTS);
    assign drop[lane] = head_valid[lane] & head_error[lane];
    assign pop[lane] = drop[lane] | lane_granted[lane];

    always_comb begin
      lane_granted[lane] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        lane_granted[lane] = lane_granted[lane] | grant[s][lane];
      end
    end

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        in_target[s] = (32'(in_slot) == s);
      end
    end

    // Prepare the next head for both outcomes of this cycle's arbitration, so that the head's
    // control fields sit in their own register and the pop selects between the two at the end
    always_comb begin
      stay_valid = entry_valid[lane][read_pointer[lane]];
      stay_word = entry_word[lane][read_pointer[lane]];
      stay_target = entry_target[lane][read_pointer[lane]];
      stay_error = entry_error[lane][read_pointer[lane]];
      stay_tag = entry_tag[lane][read_pointer[lane]];
      if (push_empty) begin
        stay_valid = 1'b1;
        stay_word = in_word;
        stay_target = in_target;
        stay_error = in_error;
        stay_tag = command_count;
      end
      advance_valid = entry_valid[lane][next_pointer];
      advance_word = entry_word[lane][next_pointer];
      advance_target = entry_target[lane][next_pointer];
      advance_error = entry_error[lane][next_pointer];
      advance_tag = entry_tag[lane][next_pointer];
      if (push[lane] && write_pointer[lane] == next_pointer) begin
        advance_valid = 1'b1;
        advance_word = in_word;
        advance_target = in_target;
        advance_error = in_error;
        advance_tag = command_count;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[lane] <= 1'b0;
      end else begin
        head_valid[lane] <= pop[lane] ? advance_valid : stay_valid;
      end
    end

    // Load the head's control fields only while the queue holds or takes a write, so that synthesis
    // gates their clock in idle. The enable must not wait for the pop: it reaches a clock gate that is
    // clocked ahead of the registers, and the pop comes from this cycle's arbitration.
    assign head_load[lane] = push[lane] | (|entry_valid[lane]);

    always_ff @(posedge clk) begin
      if (head_load[lane]) begin
        head_word[lane] <= pop[lane] ? advance_word : stay_word;
        head_target[lane] <= pop[lane] ? advance_target : stay_target;
        head_error[lane] <= pop[lane] ? advance_error : stay_error;
        head_tag[lane] <= pop[lane] ? advance_tag : stay_tag;
      end
    end

    // Let a plain write pass the ring's holds, which order the rows of its tile alone. Each ring
    // compares on its own, so that the head's target selects only at the request.
    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        head_plain[lane][s] = (head_tag[lane] - tile_number[s]) >= 2'd2;
      end
    end

    // Mark the queued writes that are plain writes of their ring
    always_comb begin
      for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
        entry_tile[entry] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          entry_tile[entry] = entry_tile[entry] | (entry_target[lane][entry][s] ? tile_number[s] : 2'd0);
        end
        entry_plain[lane][entry] = entry_valid[lane][entry]
                                   && (entry_tag[lane][entry] - entry_tile[entry]) >= 2'd2;
      end
    end

    assign head_data[lane] = entry_data[lane][read_pointer[lane]];

    // Leave out the own lane's wait flags, which are never set, so that synthesis drops their registers
    localparam logic [WRITES-1:0] OWN_WAITS = WRITES'({WRITE_DEPTH{1'b1}}) << (lane * WRITE_DEPTH);

    assign head_wait[lane] = |(entry_wait[lane][read_pointer[lane]] & ~OWN_WAITS);

    // Flag a head that may complete a row of its ring
    always_comb begin
      head_row_end[lane] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (head_target[lane][s] && row_active[s]
            && (head_word[lane] == row_last_word[s] || head_word[lane] == row_next_last_word[s])) begin
          head_row_end[lane] = 1'b1;
        end
      end
    end

    // Flag every queued write that may complete a row of its ring: any word but the other words of
    // the ring's current and next row. The lanes reach a row beyond those only after the next row's
    // last word, so the flag covers the rows that the lanes reach ahead of the overlap controller.
    for (genvar entry = 0; entry < WRITE_DEPTH; entry++) begin : g_entry
      logic       ring_active;
      logic [6:0] first_word;
      logic [6:0] last_word;
      logic [6:0] next_first_word;
      logic [6:0] next_last_word;
      logic [6:0] word;

      always_comb begin
        ring_active = 1'b0;
        first_word = '0;
        last_word = '0;
        next_first_word = '0;
        next_last_word = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (entry_target[lane][entry][s]) begin
            ring_active = ring_active | row_active[s];
            first_word = first_word | row_first_word[s];
            last_word = last_word | row_last_word[s];
            next_first_word = next_first_word | row_next_first_word[s];
            next_last_word = next_last_word | row_next_last_word[s];
          end
        end
      end

      assign word = entry_word[lane][entry];
      assign entry_row_end[lane][entry] = ring_active
                                        && !(word >= first_word && word < last_word)
                                        && !(word >= next_first_word && word < next_last_word);

      assign entry_pop[lane*WRITE_DEPTH+entry] = pop[lane] && 32'(read_pointer[lane]) == entry;
      assign wr_queue_valid[lane*WRITE_DEPTH+entry] = entry_valid[lane][entry] & ~entry_error[lane][entry];
      assign wr_queue_addr[lane*WRITE_DEPTH+entry] = {entry_slot[lane][entry], entry_word[lane][entry]};
      assign wr_queue_push[lane*WRITE_DEPTH+entry] = push[lane] && 32'(write_pointer[lane]) == entry;
    end

    // Store an accepted write with the number of commands accepted before it, which tells the
    // overlap controller whether the write belongs to the ring's tile
    always_ff @(posedge clk) begin
      if (push[lane]) begin
        entry_tag[lane][write_pointer[lane]] <= command_count;
        entry_slot[lane][write_pointer[lane]] <= in_slot;
        entry_word[lane][write_pointer[lane]] <= in_word;
        entry_data[lane][write_pointer[lane]] <= arr_wr_data[64*lane +: 64];
        entry_error[lane][write_pointer[lane]] <= in_error;
        entry_target[lane][write_pointer[lane]] <= in_target;
      end
    end

    // Keep writes to one ring in the order of acceptance across lanes. An accepted write waits for
    // every older write to its ring on the other lanes, and for one accepted in the same cycle on a
    // lower lane. Rows and saves follow acceptance order, so no write may pass the write that
    // completes its row, nor that write the rest of its row. The flags of an empty entry are never read,
    // so they load only on a push into the entry or while it holds a write, and synthesis gates their
    // clock in idle without waiting for this cycle's pops.
    always_ff @(posedge clk) begin
      for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
        if (push[lane] && 32'(write_pointer[lane]) == entry) begin
          for (int other = 0; other < LANES; other++) begin
            for (int older = 0; older < WRITE_DEPTH; older++) begin
              entry_wait[lane][entry][other*WRITE_DEPTH+older] <= 1'b0;
              if (other != lane && entry_valid[other][older] && !entry_pop[other*WRITE_DEPTH+older]
                  && entry_slot[other][older] == in_slot) begin
                entry_wait[lane][entry][other*WRITE_DEPTH+older] <= 1'b1;
              end
              if (other < lane && push[other] && 32'(write_pointer[other]) == older
                  && in_addr[other][10:7] == in_slot) begin
                entry_wait[lane][entry][other*WRITE_DEPTH+older] <= 1'b1;
              end
            end
          end
        end else if (entry_valid[lane][entry]) begin
          entry_wait[lane][entry] <= entry_wait[lane][entry] & ~entry_pop;
        end
      end
    end

    // Track occupancy and the registered ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[lane] <= '0;
        read_pointer[lane] <= '0;
        write_pointer[lane] <= '0;
        ready[lane] <= 1'b0;
      end else begin
        if (push[lane]) begin
          entry_valid[lane][write_pointer[lane]] <= 1'b1;
          write_pointer[lane] <= POINTER_BITS'((32'(write_pointer[lane]) + 1) % WRITE_DEPTH);
        end
        if (pop[lane]) begin
          entry_valid[lane][read_pointer[lane]] <= 1'b0;
          read_pointer[lane] <= POINTER_BITS'((32'(read_pointer[lane]) + 1) % WRITE_DEPTH);
        end
        ready[lane] <= pop[lane] || !(&(entry_valid[lane] | push_slot));
      end
    end

    assign arr_wr_ready[lane] = ready[lane] & rst_n;
  end

  // Arbitrate each ring's write port
  for (genvar s = 0; s < SLOTS; s++) begin : g_port
    localparam int CACHE = s % CACHES;

    logic [REQUESTERS-1:0] masked;
    logic                  restore_request;

    // Hold lane writes for one cycle behind a row-completing write where the overlap controller
    // asks for it, so that no write reaches the port before the ring hold that the row end sets
    assign blocked[s] = ring_hold[s] | (port_row_end[s] & row_end_hold[s]);
    assign restore_request = restore_valid[CACHE] & (32'(restore_slot[CACHE]) == s);

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[s][lane] = head_valid[lane] & head_target[lane][s] & ~head_wait[lane]
                         & (~blocked[s] | head_plain[lane][s]);
      end
      request[s][RESTORE] = restore_request;
    end

    // Grant round robin, starting after the last grant
    assign masked = request[s] & priority_mask[s];
    assign grant[s] = (|masked) ? (masked & (~masked + 1'b1)) : (request[s] & (~request[s] + 1'b1));

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        priority_mask[s] <= '0;
      end else if (|grant[s]) begin
        priority_mask[s] <= ~((grant[s] << 1) - 1'b1);
      end
    end

    // Register the write port next to the macro
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        ring_wr_en[s] <= 1'b0;
        ring_wr_restore[s] <= 1'b0;
        port_row_end[s] <= 1'b0;
      end else begin
        ring_wr_en[s] <= |grant[s];
        ring_wr_restore[s] <= grant[s][RESTORE];
        port_row_end[s] <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (grant[s][lane]) begin
            port_row_end[s] <= head_row_end[lane];
          end
        end
        if (grant[s][RESTORE]) begin
          port_row_end[s] <= restore_row_end[CACHE];
        end
      end
    end

    always_ff @(posedge gclk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[s][lane]) begin
          ring_wr_addr[s] <= head_word[lane];
          ring_wr_data[s] <= head_data[lane];
          ring_wr_tag[s] <= head_tag[lane];
        end
      end
      if (grant[s][RESTORE]) begin
        ring_wr_addr[s] <= restore_word[CACHE];
        ring_wr_data[s] <= restore_data[CACHE];
      end
    end

    // Register the row-completing writes for the read ordering. The register covers the writes
    // queued or arriving at its edge and the one at the port, so it runs one cycle behind the queues
    // and the overlap controller's restore spans, which the read crossbar also registers. An
    // arriving write counts at the current or next row's last word only: one two or more rows ahead
    // follows a queued write that ends the next row, except on the leading restored rows, where every
    // arriving write counts.
    logic row_end_seen;

    always_comb begin
      row_end_seen = port_row_end[s];
      for (int lane = 0; lane < LANES; lane++) begin
        if (push[lane] && 32'(in_addr[lane][10:7]) == s && row_active[s]
            && (in_addr[lane][6:0] == row_last_word[s] || in_addr[lane][6:0] == row_next_last_word[s]
                || row_lead[s])) begin
          row_end_seen = 1'b1;
        end
        for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
          if (entry_valid[lane][entry] && entry_target[lane][entry][s] && entry_row_end[lane][entry]) begin
            row_end_seen = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_row_end[s] <= 1'b0;
      end else begin
        wr_row_end[s] <= row_end_seen;
      end
    end
  end

  // Tell the overlap controller of plain writes still queued for each ring, which its restores follow
  always_comb begin
    plain_queued = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
          if (entry_plain[lane][entry] && entry_target[lane][entry][s]) begin
            plain_queued[s] = 1'b1;
          end
        end
      end
    end
  end

  // Return restore grants to their caches
  always_comb begin
    restore_grant = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (grant[s][RESTORE]) begin
        restore_grant[s % CACHES] = 1'b1;
      end
    end
  end

  // Report writes to absent slots
  assign slot_error_pulse = |drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_slot_error <= 1'b0;
    end else begin
      wr_slot_error <= slot_error_pulse;
    end
  end

  logic unused_rows;
  assign unused_rows = ^{row_final, row_next_final};

  assign clock_enable = (|entry_valid) | (|ring_wr_en) | (|restore_valid);

endmodule
