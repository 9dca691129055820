// Read crossbar

module tsu_xbar_rd #(
  parameter int SLOTS = 8,
  parameter int LANES = 4,
  parameter int WRITE_DEPTH = 4
) (
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,
  output logic                                clock_enable,

  input  logic [LANES-1:0]                    arr_rd_valid,
  input  logic [11*LANES-1:0]                 arr_rd_addr,
  output logic [LANES-1:0]                    arr_rd_ready,
  output logic [LANES-1:0]                    arr_rd_rvalid,
  output logic [64*LANES-1:0]                 arr_rd_rdata,

  output logic [SLOTS-1:0]                    ring_rd_en,
  output logic [SLOTS-1:0][6:0]               ring_rd_addr,
  input  logic [SLOTS-1:0][63:0]              ring_rd_data,

  input  logic [LANES*WRITE_DEPTH-1:0]        wr_queue_valid,
  input  logic [LANES*WRITE_DEPTH-1:0][10:0]  wr_queue_addr,
  input  logic [LANES*WRITE_DEPTH-1:0]        wr_queue_push,
  input  logic [LANES-1:0][10:0]              wr_in_addr,
  input  logic [SLOTS-1:0]                    wr_row_end,
  input  logic                                wr_slot_error,

  input  logic [SLOTS-1:0]                    restore_span_valid,
  input  logic [SLOTS-1:0][6:0]               restore_span_first,
  input  logic [SLOTS-1:0][6:0]               restore_span_last,
  input  logic [SLOTS-1:0]                    next_span_valid,
  input  logic [SLOTS-1:0][6:0]               next_span_first,
  input  logic [SLOTS-1:0][6:0]               next_span_last,
  input  logic [SLOTS-1:0]                    ring_read_wait,

  output logic                                slot_error
);

  localparam int READ_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(READ_DEPTH);
  localparam int WRITES = LANES * WRITE_DEPTH;

  // Lane queues, on the ungated clock
  logic [LANES-1:0][READ_DEPTH-1:0]             entry_valid;
  logic [LANES-1:0][READ_DEPTH-1:0][3:0]        entry_slot;
  logic [LANES-1:0][READ_DEPTH-1:0][6:0]        entry_word;
  logic [LANES-1:0][READ_DEPTH-1:0][SLOTS-1:0]  entry_target;
  logic [LANES-1:0][READ_DEPTH-1:0]             entry_error;
  logic [LANES-1:0][POINTER_BITS-1:0]           read_pointer;
  logic [LANES-1:0][POINTER_BITS-1:0]           write_pointer;
  logic [LANES-1:0]                             ready;
  logic [LANES-1:0]                             push;
  logic [LANES-1:0]                             pop;
  logic [LANES-1:0]                             drop;

  logic [LANES-1:0]                             head_valid;
  logic [LANES-1:0]                             head_valid_next;
  logic [LANES-1:0]                             head_load;
  logic [LANES-1:0][3:0]                        head_slot;
  logic [LANES-1:0][6:0]                        head_word;
  logic [LANES-1:0][SLOTS-1:0]                  head_target;
  logic [LANES-1:0]                             head_error;
  logic [LANES-1:0]                             head_hold;
  logic [LANES-1:0][WRITES-1:0]                 word_match;
  logic [LANES-1:0]                             span_hold;
  logic [LANES-1:0][LANES-1:0]                  same_word;

  // Arbitration and return pipeline, on the gated clock
  logic [SLOTS-1:0][LANES-1:0]                  request;
  logic [SLOTS-1:0][LANES-1:0]                  winner;
  logic [SLOTS-1:0][LANES-1:0]                  grant;
  logic [SLOTS-1:0][LANES-1:0]                  priority_mask;
  logic [SLOTS-1:0]                             ring_read_done;
  logic [SLOTS-1:0][63:0]                       ring_data;

  logic [LANES-1:0]                             lane_granted;
  logic [LANES-1:0][3:0]                        stage_valid;
  logic [LANES-1:0][3:0]                        stage_error;
  logic [LANES-1:0][2:0][SLOTS-1:0]             stage_ring;
  logic [LANES-1:0][63:0]                       mux_data;
  logic [LANES-1:0]                             return_valid;
  logic [LANES-1:0][63:0]                       return_data;
  logic                                         rd_slot_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] in_slot;
    logic [6:0] in_word;
    logic [POINTER_BITS-1:0] next_pointer;
    logic [READ_DEPTH-1:0]   push_slot;
    logic                    in_error;
    logic [SLOTS-1:0]        in_target;
    logic                    push_empty;
    logic                    push_next;
    logic                    stay_valid;
    logic [3:0]              stay_slot;
    logic [6:0]              stay_word;
    logic [SLOTS-1:0]        stay_target;
    logic                    stay_error;
    logic                    advance_valid;
    logic [3:0]              advance_slot;
    logic [6:0]              advance_word;
    logic [SLOTS-1:0]        advance_target;
    logic                    advance_error;
    logic [2:0][3:0]         candidate_slot;
    logic [2:0][6:0]         candidate_word;
    logic [1:0][SLOTS-1:0]   candidate_target;
    logic [2:0][WRITES-1:0]  candidate_match;
    logic [2:0]              candidate_span;
    logic [SLOTS-1:0]        in_span;
    logic                    take_head;
    logic                    take_queued;
    logic                    take_in;
    logic                    word_conflict;
    logic                    row_conflict;

    assign in_slot = arr_rd_addr[11*lane+7 +: 4];
    assign in_word = arr_rd_addr[11*lane +: 7];
    assign push[lane] = arr_rd_valid[lane] & ready[lane];
    assign push_empty = push[lane] & (write_pointer[lane] == read_pointer[lane]);
    assign push_next = push[lane] & (write_pointer[lane] == next_pointer);
    assign push_slot = push[lane] ? READ_DEPTH'(1) << write_pointer[lane] : '0;
    assign drop[lane] = head_valid[lane] & head_error[lane];
    assign pop[lane] = drop[lane] | lane_granted[lane];
    assign next_pointer = POINTER_BITS'((32'(read_pointer[lane]) + 1) % READ_DEPTH);
    assign in_error = (32'(in_slot) >= SLOTS);

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        in_target[s] = (32'(in_slot) == s);
      end
    end

    // Prepare the next head for both outcomes of this cycle's arbitration, so that the head sits in
    // its own register and the pop selects between the two at the end
    always_comb begin
      stay_valid = entry_valid[lane][read_pointer[lane]];
      stay_slot = entry_slot[lane][read_pointer[lane]];
      stay_word = entry_word[lane][read_pointer[lane]];
      stay_target = entry_target[lane][read_pointer[lane]];
      stay_error = entry_error[lane][read_pointer[lane]];
      if (push_empty) begin
        stay_valid = 1'b1;
        stay_slot = in_slot;
        stay_word = in_word;
        stay_target = in_target;
        stay_error = in_error;
      end
      advance_valid = entry_valid[lane][next_pointer];
      advance_slot = entry_slot[lane][next_pointer];
      advance_word = entry_word[lane][next_pointer];
      advance_target = entry_target[lane][next_pointer];
      advance_error = entry_error[lane][next_pointer];
      if (push_next) begin
        advance_valid = 1'b1;
        advance_slot = in_slot;
        advance_word = in_word;
        advance_target = in_target;
        advance_error = in_error;
      end
    end

    assign head_valid_next[lane] = pop[lane] ? advance_valid : stay_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[lane] <= 1'b0;
      end else begin
        head_valid[lane] <= head_valid_next[lane];
      end
    end

    // Load the head only while the queue holds or takes a read, so that synthesis gates its clock in
    // idle. The enable must not wait for the pop: it reaches a clock gate that is clocked ahead of the
    // registers, and the pop comes from this cycle's arbitration.
    assign head_load[lane] = push[lane] | (|entry_valid[lane]);

    always_ff @(posedge clk) begin
      if (head_load[lane]) begin
        head_slot[lane] <= pop[lane] ? advance_slot : stay_slot;
        head_word[lane] <= pop[lane] ? advance_word : stay_word;
        head_target[lane] <= pop[lane] ? advance_target : stay_target;
        head_error[lane] <= pop[lane] ? advance_error : stay_error;
      end
    end

    // Check the ordering terms of the next head one cycle ahead, so that the hold reaches the grant
    // from registers. The next head is the present head, the queued entry behind it or the incoming
    // read. Each is checked on its own, and the late pop and push only select the result.
    assign candidate_slot = {in_slot, entry_slot[lane][next_pointer], head_slot[lane]};
    assign candidate_word = {in_word, entry_word[lane][next_pointer], head_word[lane]};
    assign candidate_target = {entry_target[lane][next_pointer], head_target[lane]};

    // Match every queued write as it stands after this edge, which is the arriving write where a
    // lane pushes. The head's matches with the entries that keep their write are its registered ones.
    // The push selects with an AND-OR so that synthesis keeps it after the comparators.
    for (genvar candidate = 0; candidate < 3; candidate++) begin : g_candidate
      logic [10:0]       candidate_addr;
      logic [LANES-1:0]  arrival_match;
      logic [WRITES-1:0] queued_match;

      assign candidate_addr = {candidate_slot[candidate], candidate_word[candidate]};

      for (genvar other = 0; other < LANES; other++) begin : g_arrival
        assign arrival_match[other] = (wr_in_addr[other] == candidate_addr);
      end

      for (genvar write = 0; write < WRITES; write++) begin : g_write
        if (candidate == 0) begin : g_head
          assign queued_match[write] = word_match[lane][write];
        end else begin : g_compare
          assign queued_match[write] = (wr_queue_addr[write] == candidate_addr);
        end

        assign candidate_match[candidate][write] = (wr_queue_push[write] & arrival_match[write / WRITE_DEPTH])
                                                 | (~wr_queue_push[write] & queued_match[write]);
      end
    end

    // Match the restores still to be written. The spans are seen one cycle late, as a register of
    // them would be. A span grows only behind a row-completing write, which the write crossbar's
    // row-end register still shows in that cycle.
    for (genvar candidate = 0; candidate < 2; candidate++) begin : g_span
      logic       restore_valid_mux;
      logic [6:0] restore_first_mux;
      logic [6:0] restore_last_mux;
      logic       next_valid_mux;
      logic [6:0] next_first_mux;
      logic [6:0] next_last_mux;
      logic       wait_mux;

      always_comb begin
        wait_mux = 1'b0;
        restore_valid_mux = 1'b0;
        restore_first_mux = '0;
        restore_last_mux = '0;
        next_valid_mux = 1'b0;
        next_first_mux = '0;
        next_last_mux = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (candidate_target[candidate][s]) begin
            wait_mux = wait_mux | ring_read_wait[s];
            restore_valid_mux = restore_valid_mux | restore_span_valid[s];
            restore_first_mux = restore_first_mux | restore_span_first[s];
            restore_last_mux = restore_last_mux | restore_span_last[s];
            next_valid_mux = next_valid_mux | next_span_valid[s];
            next_first_mux = next_first_mux | next_span_first[s];
            next_last_mux = next_last_mux | next_span_last[s];
          end
        end
      end

      assign candidate_span[candidate] = wait_mux
        | (restore_valid_mux && candidate_word[candidate] >= restore_first_mux
           && candidate_word[candidate] <= restore_last_mux)
        | (next_valid_mux && candidate_word[candidate] >= next_first_mux
           && candidate_word[candidate] <= next_last_mux);
    end

    // Check the incoming read against every ring's spans and pick its ring last, because its
    // address arrives late in the cycle
    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        in_span[s] = ring_read_wait[s]
                   | (restore_span_valid[s] && in_word >= restore_span_first[s]
                      && in_word <= restore_span_last[s])
                   | (next_span_valid[s] && in_word >= next_span_first[s] && in_word <= next_span_last[s]);
      end
    end

    assign candidate_span[2] = |(in_target & in_span);

    assign take_in = pop[lane] ? push_next : push_empty;
    assign take_queued = pop[lane] & ~take_in;
    assign take_head = ~pop[lane] & ~take_in;

    // Load the terms with the head, since they matter only while it is valid. The select is an
    // AND-OR, because synthesis would share one comparator behind a multiplexer and put the pop
    // ahead of it.
    always_ff @(posedge clk) begin
      if (head_load[lane]) begin
        word_match[lane] <= ({WRITES{take_head}} & candidate_match[0])
                          | ({WRITES{take_queued}} & candidate_match[1])
                          | ({WRITES{take_in}} & candidate_match[2]);
        span_hold[lane] <= (take_head & candidate_span[0])
                         | (take_queued & candidate_span[1])
                         | (take_in & candidate_span[2]);
      end
    end

    // Wait for any queued write to the same word, for a write that completes a row, and for
    // restores still to be written
    assign word_conflict = |(wr_queue_valid & word_match[lane]);
    assign row_conflict = |(head_target[lane] & wr_row_end);
    assign head_hold[lane] = word_conflict | row_conflict | span_hold[lane];

    for (genvar other = 0; other < LANES; other++) begin : g_same
      assign same_word[lane][other] = (head_word[lane] == head_word[other]);
    end

    // Store an accepted read
    always_ff @(posedge clk) begin
      if (push[lane]) begin
        entry_slot[lane][write_pointer[lane]] <= in_slot;
        entry_word[lane][write_pointer[lane]] <= in_word;
        entry_error[lane][write_pointer[lane]] <= in_error;
        entry_target[lane][write_pointer[lane]] <= in_target;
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
          write_pointer[lane] <= POINTER_BITS'((32'(write_pointer[lane]) + 1) % READ_DEPTH);
        end
        if (pop[lane]) begin
          entry_valid[lane][read_pointer[lane]] <= 1'b0;
          read_pointer[lane] <= POINTER_BITS'((32'(read_pointer[lane]) + 1) % READ_DEPTH);
        end
        ready[lane] <= pop[lane] || !(&(entry_valid[lane] | push_slot));
      end
    end

    assign arr_rd_ready[lane] = ready[lane] & rst_n;

    always_comb begin
      lane_granted[lane] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        lane_granted[lane] = lane_granted[lane] | grant[s][lane];
      end
    end

    // Carry the read to its ring's data register
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        stage_valid[lane] <= '0;
        stage_error[lane] <= '0;
      end else begin
        stage_valid[lane] <= {stage_valid[lane][2:0], pop[lane]};
        stage_error[lane] <= {stage_error[lane][2:0], drop[lane]};
      end
    end

    always_ff @(posedge gclk) begin
      stage_ring[lane] <= {stage_ring[lane][1:0], head_target[lane]};
    end

    // Select the ring's data in the read multiplexer
    always_ff @(posedge gclk) begin
      if (stage_valid[lane][2]) begin
        mux_data[lane] <= '0;
        if (!stage_error[lane][2]) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (stage_ring[lane][2][s]) begin
              mux_data[lane] <= ring_data[s];
            end
          end
        end
      end
    end

    // Return in order at the lane
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        return_valid[lane] <= 1'b0;
      end else begin
        return_valid[lane] <= stage_valid[lane][3];
      end
    end

    always_ff @(posedge gclk) begin
      if (stage_valid[lane][3]) begin
        return_data[lane] <= mux_data[lane];
      end
    end

    assign arr_rd_rvalid[lane] = return_valid[lane] & rst_n;
    assign arr_rd_rdata[64*lane +: 64] = return_data[lane];
  end

  // Arbitrate each ring's read port
  for (genvar s = 0; s < SLOTS; s++) begin : g_port
    logic [LANES-1:0] masked;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[s][lane] = head_valid[lane] & head_target[lane][s] & ~head_hold[lane];
      end
    end

    // Pick one lane round robin, then add the lanes that read the same word
    assign masked = request[s] & priority_mask[s];
    assign winner[s] = (|masked) ? (masked & (~masked + 1'b1)) : (request[s] & (~request[s] + 1'b1));

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant[s][lane] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (winner[s][other] && same_word[lane][other]) begin
            grant[s][lane] = request[s][lane];
          end
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        priority_mask[s] <= '0;
      end else if (|winner[s]) begin
        priority_mask[s] <= ~((winner[s] << 1) - 1'b1);
      end
    end

    // Register the read port next to the macro
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        ring_rd_en[s] <= 1'b0;
        ring_read_done[s] <= 1'b0;
      end else begin
        ring_rd_en[s] <= |winner[s];
        ring_read_done[s] <= ring_rd_en[s];
      end
    end

    always_ff @(posedge gclk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (winner[s][lane]) begin
          ring_rd_addr[s] <= head_word[lane];
        end
      end
    end

    // Register the macro output
    always_ff @(posedge gclk) begin
      if (ring_read_done[s]) begin
        ring_data[s] <= ring_rd_data[s];
      end
    end
  end

  // Report accesses to absent slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_slot_error <= 1'b0;
      slot_error <= 1'b0;
    end else begin
      rd_slot_error <= |drop;
      slot_error <= rd_slot_error | wr_slot_error;
    end
  end

  assign clock_enable = (|entry_valid) | (|ring_rd_en) | (|ring_read_done) | (|stage_valid) | (|return_valid);

endmodule
