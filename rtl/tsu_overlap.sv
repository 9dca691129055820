// Overlap controller

module tsu_overlap #(
  parameter int SLOTS = 8,
  parameter int SAVE_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    gclk,
  input  logic                    rst_n,
  output logic                    clock_enable,

  input  logic [3:0]              last_slot,
  input  logic [SLOTS-1:0]        slot_reuse_x,
  input  logic [SLOTS-1:0]        slot_reuse_y,
  input  logic                    tile_in_flight,
  input  logic                    walk_start,
  input  logic [1:0]              command_count,
  input  logic [SLOTS-1:0]        geom_valid,
  input  logic [SLOTS-1:0][7:0]   geom_width,
  input  logic [SLOTS-1:0][15:0]  geom_height,
  input  logic [SLOTS-1:0][4:0]   geom_ring_rows,
  input  logic [SLOTS-1:0][7:0]   geom_rx,
  input  logic [SLOTS-1:0][7:0]   geom_sx,
  input  logic [SLOTS-1:0][7:0]   geom_ry,
  input  logic [SLOTS-1:0][7:0]   geom_sy,
  input  logic [SLOTS-1:0][7:0]   geom_col_save_base,
  input  logic [SLOTS-1:0][7:0]   geom_col_restore_base,
  input  logic [SLOTS-1:0][7:0]   geom_row_base,
  output logic [SLOTS-1:0]        geom_take,
  output logic [SLOTS-1:0]        ring_done,

  input  logic [SLOTS-1:0]        ring_wr_en,
  input  logic [SLOTS-1:0][6:0]   ring_wr_addr,
  input  logic [SLOTS-1:0][63:0]  ring_wr_data,
  input  logic [SLOTS-1:0]        ring_wr_restore,
  input  logic [SLOTS-1:0][1:0]   ring_wr_tag,
  input  logic [SLOTS-1:0]        plain_queued,
  output logic [SLOTS-1:0][1:0]   ring_tile_number,

  output logic [SLOTS-1:0]        ring_hold,
  output logic [SLOTS-1:0]        row_end_hold,
  output logic [SLOTS-1:0]        row_active,
  output logic [SLOTS-1:0][6:0]   row_first_word,
  output logic [SLOTS-1:0][6:0]   row_last_word,
  output logic [SLOTS-1:0][6:0]   row_next_first_word,
  output logic [SLOTS-1:0][6:0]   row_next_last_word,
  output logic [SLOTS-1:0]        row_lead,
  output logic [SLOTS-1:0]        row_final,
  output logic [SLOTS-1:0]        row_next_final,

  output logic [3:0]              restore_valid,
  output logic [3:0][3:0]         restore_slot,
  output logic [3:0][6:0]         restore_word,
  output logic [3:0][63:0]        restore_data,
  output logic [3:0]              restore_row_end,
  input  logic [3:0]              restore_grant,

  output logic [SLOTS-1:0]        restore_span_valid,
  output logic [SLOTS-1:0][6:0]   restore_span_first,
  output logic [SLOTS-1:0][6:0]   restore_span_last,
  output logic [SLOTS-1:0]        next_span_valid,
  output logic [SLOTS-1:0][6:0]   next_span_first,
  output logic [SLOTS-1:0][6:0]   next_span_last,
  output logic [SLOTS-1:0]        ring_read_wait,

  output logic [3:0]              cache_en,
  output logic [3:0]              cache_we,
  output logic [3:0][7:0]         cache_addr,
  output logic [3:0][63:0]        cache_wdata,
  input  logic [3:0][63:0]        cache_rdata
);

  localparam int CACHES = 4;
  localparam int HALO_RINGS = SLOTS - 1;
  localparam int SLOTS_PER_CACHE = (HALO_RINGS + CACHES - 1) / CACHES;
  localparam int REQUESTERS = 2 * SLOTS_PER_CACHE;
  localparam int SAVE_POINTER_BITS = $clog2(SAVE_DEPTH);
  localparam int SAVE_COUNT_BITS = $clog2(SAVE_DEPTH + 1);
  localparam int RESTORE_DEPTH = 4;
  localparam int RESTORE_POINTER_BITS = $clog2(RESTORE_DEPTH);
  localparam int RESTORE_COUNT_BITS = $clog2(RESTORE_DEPTH + 1);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;

  // Requests from the rings to their caches
  logic [HALO_RINGS-1:0]        save_pending;
  logic [HALO_RINGS-1:0][7:0]   save_address;
  logic [HALO_RINGS-1:0][63:0]  save_data;
  logic [HALO_RINGS-1:0]        save_last_part;
  logic [HALO_RINGS-1:0]        save_grant;
  logic [HALO_RINGS-1:0]        restore_pending;
  logic [HALO_RINGS-1:0][7:0]   restore_address;
  logic [HALO_RINGS-1:0][6:0]   restore_issue_word;
  logic [HALO_RINGS-1:0]        restore_issue_row_end;
  logic [HALO_RINGS-1:0]        restore_issue_grant;
  logic [3:0]                   restore_credit;
  logic [HALO_RINGS-1:0]        save_hold;
  logic [CACHES-1:0][SLOTS_PER_CACHE-1:0] member_save_grant;
  logic [CACHES-1:0][SLOTS_PER_CACHE-1:0] member_restore_grant;

  logic                    tile_in_flight_seen;
  logic [SLOTS-1:0]        ring_busy;
  logic [3:0]              cache_busy;

  for (genvar s = 0; s < SLOTS; s++) begin : g_ring
    if (s < HALO_RINGS) begin : g_halo
      localparam int CACHE = s % CACHES;

      logic                        halo;
      logic                        reuse;
      logic [1:0]                  state;
      logic [1:0]                  state_next;
      logic                        take;
      logic                        take_plain;
      logic [1:0]                  tile_number;
      logic [1:0]                  tag_distance;
      logic                        plain_ahead;

      // Geometry of the tile
      logic [7:0]                  width;
      logic [7:0]                  width_m1;
      logic [4:0]                  ring_rows_m1;
      logic [7:0]                  rx;
      logic [7:0]                  rx_m1;
      logic [7:0]                  sx;
      logic [7:0]                  sx_minus_width;
      logic [7:0]                  width_minus_sx;
      logic [7:0]                  row_base;
      logic [7:0]                  row_base_minus_width;
      logic [8:0]                  sy_plus_one;
      logic                        rx_full;
      logic                        rows_restored;

      // Row position
      logic [15:0]                 rows_left;
      logic                        final_row;
      logic                        next_final;
      logic [4:0]                  ring_row;
      logic [4:0]                  next_ring_row;
      logic [7:0]                  row_start;
      logic [7:0]                  row_last;
      logic [7:0]                  next_start;
      logic [7:0]                  next_last;
      logic [7:0]                  row_restores_left;
      logic                        lead_wraps;
      logic [7:0]                  lead_sum;
      logic [7:0]                  lead_steps;
      logic                        lead_ready;
      logic [6:0]                  lead_last;

      // Restores of the current row
      logic [7:0]                  row_restore_base;
      logic [7:0]                  col_restore_base;
      logic [7:0]                  issue_left;
      logic [7:0]                  issue_word;
      logic [7:0]                  issue_address;
      logic [7:0]                  written_left;
      logic                        restores_due;
      logic [7:0]                  span_first;
      logic [6:0]                  span_last;
      logic                        last_seen;
      logic                        next_open;
      logic [6:0]                  next_span_end;
      logic [SAVE_COUNT_BITS-1:0]  saves_ahead;

      // Save areas of the current row
      logic [7:0]                  col_first;
      logic [7:0]                  col_origin;
      logic [7:0]                  col_offset;
      logic                        row_save_on;
      logic [7:0]                  row_origin;
      logic [7:0]                  row_offset;

      // Write under inspection
      logic [7:0]                  word;
      logic                        in_row;
      logic                        is_restore;
      logic                        last_word;
      logic                        col_save;
      logic                        row_save;
      logic                        complete;
      logic                        finish;
      logic                        advance;
      logic                        wrap;
      logic                        next_wrap;
      logic                        next_row_restore;
      logic [7:0]                  next_count;
      logic [7:0]                  next_count_m1;
      logic [7:0]                  next_row_restore_base;
      logic [7:0]                  next_col_restore_base;

      // Save queue
      logic [SAVE_DEPTH-1:0][63:0] queue_data;
      logic [SAVE_DEPTH-1:0]       queue_col;
      logic [SAVE_DEPTH-1:0][7:0]  queue_col_address;
      logic [SAVE_DEPTH-1:0]       queue_row;
      logic [SAVE_DEPTH-1:0][7:0]  queue_row_address;
      logic [SAVE_POINTER_BITS-1:0] queue_read;
      logic [SAVE_POINTER_BITS-1:0] queue_write;
      logic [SAVE_COUNT_BITS-1:0]  queue_count;
      logic [SAVE_COUNT_BITS-1:0]  queue_count_next;
      logic                        head_col_done;
      logic                        head_col_part;
      logic                        push;
      logic                        pop;

      // Tiles accepted but not yet taken
      logic [1:0]                  tiles_due;
      logic                        lead_due;
      logic                        next_lead_free;

      // Tiles waiting for their last saves
      logic [1:0]                  done_pending;
      logic [1:0][SAVE_COUNT_BITS-1:0] done_ahead;

      assign halo = (32'(s) < 32'(last_slot));
      assign reuse = halo && (slot_reuse_x[s] || slot_reuse_y[s]);
      assign save_grant[s] = member_save_grant[CACHE][s / CACHES];
      assign restore_issue_grant[s] = member_restore_grant[CACHE][s / CACHES];
      assign word = {1'b0, ring_wr_addr[s]};
      assign is_restore = ring_wr_restore[s];
      assign tag_distance = ring_wr_tag[s] - tile_number;
      assign in_row = ring_wr_en[s] && state == ACTIVE && word >= row_start && word <= row_last
                      && (is_restore || tag_distance < 2'd2);
      assign last_word = (word == row_last);
      assign col_save = in_row && word >= col_first;
      assign row_save = in_row && row_save_on;

      // Decide whether this write completes the row
      always_comb begin
        if (is_restore) begin
          complete = in_row && written_left == 8'd1 && (last_seen || last_word);
        end else begin
          complete = in_row && last_word && written_left == 8'd0;
        end
      end

      assign finish = complete & final_row;
      assign advance = complete & ~final_row;
      assign wrap = (ring_row == ring_rows_m1);
      assign next_wrap = (next_ring_row == ring_rows_m1);
      assign next_row_restore = (row_restores_left >= 8'd2);
      assign next_count = next_row_restore ? width : rx;
      assign next_count_m1 = next_row_restore ? width_m1 : rx_m1;
      assign next_row_restore_base = row_restore_base + width;
      assign next_col_restore_base = col_restore_base + rx;

      // Take the next tile in the cycle that ends the previous one, so that reads see the first
      // row's restores from the last write of that tile on
      assign take = geom_valid[s] && !geom_take[s] && halo && tile_in_flight && (state != ACTIVE || finish);
      assign take_plain = geom_valid[s] && !geom_take[s] && !halo;

      always_comb begin
        if (!tile_in_flight || !halo) begin
          state_next = IDLE;
        end else if (take) begin
          state_next = ACTIVE;
        end else if (state == IDLE || finish) begin
          state_next = WAITING;
        end else begin
          state_next = state;
        end
      end

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          state <= IDLE;
          geom_take[s] <= 1'b0;
          save_hold[s] <= 1'b0;
        end else begin
          state <= state_next;
          geom_take[s] <= take | take_plain;
          save_hold[s] <= (32'(queue_count_next) >= SAVE_DEPTH - 1);
        end
      end

      // Hold lane writes while the ring waits for a tile, while its save queue is nearly full, and
      // while restores that precede the array's next word are still to be written. A tile with rx = W
      // has no array word, so every lane write to it belongs to the next tile.
      assign ring_hold[s] = (state == WAITING) || save_hold[s]
                          || (state == ACTIVE && (last_seen || row_restores_left != 8'd0 || rx_full));

      // Hold lane writes for the cycle after a row's last array word reaches the port where the ring
      // will then hold them: the row's restores are still to write, or the row is the tile's last and
      // the next tile is not ready, starts with restores or is one row high. The write crossbar
      // applies it.
      assign row_end_hold[s] = restores_due || (final_row && !next_lead_free);

      // Number the tile that the ring works on or takes next, as the write crossbar counts commands.
      // A lane write tagged with fewer commands was accepted in or before the edge that accepted
      // the tile's command, so it is a plain write and takes no part in the rows.
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          tile_number <= 2'd1;
        end else if (!tile_in_flight) begin
          tile_number <= command_count + 2'd1;
        end else if (finish) begin
          tile_number <= tile_number + 2'd1;
        end
      end

      assign ring_tile_number[s] = tile_number;

      // Restore only after the plain writes queued for the ring, which were accepted before the
      // tile's command and bypass the ring hold
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          plain_ahead <= 1'b0;
        end else begin
          plain_ahead <= plain_queued[s];
        end
      end

      // Count the tiles that this ring has still to take, where the slot reuses halos and a tile can
      // bring leading restores
      always_ff @(posedge gclk) begin
        if (!rst_n || !tile_in_flight || !reuse) begin
          tiles_due <= 2'd0;
        end else begin
          tiles_due <= tiles_due + 2'(walk_start) - 2'(take);
        end
      end

      assign lead_due = reuse && (tiles_due != 2'd0 || walk_start);

      // Note a waiting tile whose first row has no restores and is not its last
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          next_lead_free <= 1'b0;
        end else begin
          next_lead_free <= geom_valid[s] && !geom_take[s] && !take && geom_ry[s] == 8'd0 && geom_rx[s] == 8'd0
                            && geom_height[s] != 16'd1;
        end
      end

      // Sum RY * W from the waiting geometry, to bound the restored leading rows
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          lead_sum <= '0;
          lead_steps <= '0;
          lead_ready <= 1'b0;
        end else if (!geom_valid[s] || geom_take[s]) begin
          lead_sum <= '0;
          lead_steps <= '0;
          lead_ready <= 1'b0;
        end else if (!lead_ready) begin
          if (lead_steps == geom_ry[s]) begin
            lead_ready <= 1'b1;
          end else begin
            lead_sum <= lead_sum + geom_width[s];
            lead_steps <= lead_steps + 8'd1;
          end
        end
      end

      // Load the tile and step the row pointers
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          rows_left <= '0;
          final_row <= 1'b0;
          next_final <= 1'b0;
          issue_left <= '0;
          written_left <= '0;
          restores_due <= 1'b0;
          last_seen <= 1'b0;
          next_open <= 1'b0;
          saves_ahead <= '0;
          row_save_on <= 1'b0;
        end else if (take) begin
          width <= geom_width[s];
          width_m1 <= geom_width[s] - 8'd1;
          ring_rows_m1 <= geom_ring_rows[s] - 5'd1;
          rx <= geom_rx[s];
          rx_m1 <= geom_rx[s] - 8'd1;
          sx <= geom_sx[s];
          sx_minus_width <= geom_sx[s] - geom_width[s];
          width_minus_sx <= geom_width[s] - geom_sx[s];
          row_base <= geom_row_base[s];
          row_base_minus_width <= geom_row_base[s] - geom_width[s];
          sy_plus_one <= {1'b0, geom_sy[s]} + 9'd1;
          rx_full <= (geom_rx[s] == geom_width[s]);
          rows_restored <= (geom_rx[s] == geom_width[s]) || ({8'd0, geom_ry[s]} == geom_height[s]);
          rows_left <= geom_height[s];
          final_row <= (geom_height[s] == 16'd1);
          next_final <= (geom_height[s] == 16'd2);
          ring_row <= '0;
          next_ring_row <= (geom_ring_rows[s] == 5'd1) ? 5'd0 : 5'd1;
          row_start <= '0;
          row_last <= geom_width[s] - 8'd1;
          next_start <= (geom_ring_rows[s] == 5'd1) ? 8'd0 : geom_width[s];
          next_last <= (geom_ring_rows[s] == 5'd1) ? geom_width[s] - 8'd1 : {geom_width[s][6:0], 1'b0} - 8'd1;
          row_restores_left <= geom_ry[s];
          lead_wraps <= ({3'd0, geom_ring_rows[s]} <= geom_ry[s]);
          lead_last <= lead_ready ? 7'(lead_sum + geom_rx[s] - 8'd1) : 7'd127;
          row_restore_base <= geom_row_base[s];
          col_restore_base <= geom_col_restore_base[s];
          issue_left <= (geom_ry[s] != 8'd0) ? geom_width[s] : geom_rx[s];
          issue_word <= '0;
          issue_address <= (geom_ry[s] != 8'd0) ? geom_row_base[s] : geom_col_restore_base[s];
          written_left <= (geom_ry[s] != 8'd0) ? geom_width[s] : geom_rx[s];
          restores_due <= ((geom_ry[s] != 8'd0) ? geom_width[s] : geom_rx[s]) != 8'd0;
          span_first <= '0;
          span_last <= 7'(((geom_ry[s] != 8'd0) ? geom_width[s] : geom_rx[s]) - 8'd1);
          last_seen <= 1'b0;
          next_open <= 1'b0;
          saves_ahead <= queue_count_next;
          col_first <= geom_width[s] - geom_sx[s];
          col_origin <= geom_col_save_base[s] + geom_sx[s] - geom_width[s];
          col_offset <= geom_col_save_base[s] + geom_sx[s] - geom_width[s];
          row_save_on <= (geom_sy[s] != 8'd0) && (geom_height[s] == {8'd0, geom_sy[s]});
          row_origin <= geom_row_base[s];
          row_offset <= geom_row_base[s];
        end else if (advance) begin
          rows_left <= rows_left - 16'd1;
          final_row <= next_final;
          next_final <= (rows_left == 16'd3);
          ring_row <= next_ring_row;
          next_ring_row <= next_wrap ? 5'd0 : next_ring_row + 5'd1;
          row_start <= next_start;
          row_last <= next_last;
          next_start <= next_wrap ? 8'd0 : next_start + width;
          next_last <= next_wrap ? width_m1 : next_last + width;
          row_restores_left <= (row_restores_left != 8'd0) ? row_restores_left - 8'd1 : 8'd0;
          row_restore_base <= next_row_restore_base;
          col_restore_base <= next_col_restore_base;
          issue_left <= next_count;
          issue_word <= next_start;
          issue_address <= next_row_restore ? next_row_restore_base : next_col_restore_base;
          written_left <= next_count;
          restores_due <= (next_count != 8'd0);
          span_first <= next_start;
          span_last <= 7'(next_start + next_count_m1);
          last_seen <= 1'b0;
          next_open <= 1'b0;
          saves_ahead <= queue_count_next;
          col_first <= wrap ? width_minus_sx : col_first + width;
          col_origin <= col_origin + sx;
          col_offset <= wrap ? col_origin + sx : col_offset + sx_minus_width;
          if (32'(rows_left) == 32'(sy_plus_one)) begin
            row_save_on <= 1'b1;
            row_origin <= row_base;
            row_offset <= wrap ? row_base : row_base_minus_width - row_start;
          end else begin
            row_origin <= row_origin + width;
            if (wrap) begin
              row_offset <= row_origin + width;
            end
          end
        end else begin
          if (restore_issue_grant[s]) begin
            issue_left <= issue_left - 8'd1;
            issue_word <= issue_word + 8'd1;
            issue_address <= issue_address + 8'd1;
          end
          if (in_row && is_restore) begin
            written_left <= written_left - 8'd1;
            restores_due <= (written_left != 8'd1);
            span_first <= span_first + 8'd1;
          end
          if (in_row && !is_restore && last_word && written_left != 8'd0) begin
            last_seen <= 1'b1;
            next_open <= !final_row && next_count != 8'd0;
            next_span_end <= 7'(next_start + next_count_m1);
          end
          if (pop && saves_ahead != '0) begin
            saves_ahead <= saves_ahead - 1'b1;
          end
        end
      end

      // Queue the saves of this write, a corner word for both areas
      assign push = col_save | row_save;
      assign pop = save_grant[s] & save_last_part[s];
      assign queue_count_next = queue_count + SAVE_COUNT_BITS'(push) - SAVE_COUNT_BITS'(pop);

      always_ff @(posedge gclk) begin
        if (push) begin
          queue_data[queue_write] <= ring_wr_data[s];
          queue_col[queue_write] <= col_save;
          queue_col_address[queue_write] <= col_offset + word;
          queue_row[queue_write] <= row_save;
          queue_row_address[queue_write] <= row_offset + word;
        end
      end

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          queue_read <= '0;
          queue_write <= '0;
          queue_count <= '0;
          head_col_done <= 1'b0;
        end else begin
          if (push) begin
            queue_write <= SAVE_POINTER_BITS'((32'(queue_write) + 1) % SAVE_DEPTH);
          end
          if (pop) begin
            queue_read <= SAVE_POINTER_BITS'((32'(queue_read) + 1) % SAVE_DEPTH);
          end
          queue_count <= queue_count_next;
          if (pop) begin
            head_col_done <= 1'b0;
          end else if (save_grant[s]) begin
            head_col_done <= 1'b1;
          end
        end
      end

      // Keep the registered copy of written_left != 0, which the write crossbar's grant reads
      assert property (@(posedge gclk) disable iff (!rst_n) restores_due == (written_left != 8'd0));

      // The save hold leaves room for the one write already at the ring port
      assert property (@(posedge gclk) disable iff (!rst_n) !(push && !pop && 32'(queue_count) == SAVE_DEPTH));

      assign head_col_part = queue_col[queue_read] & ~head_col_done;
      assign save_pending[s] = (queue_count != '0);
      assign save_address[s] = head_col_part ? queue_col_address[queue_read] : queue_row_address[queue_read];
      assign save_data[s] = queue_data[queue_read];
      assign save_last_part[s] = ~(head_col_part & queue_row[queue_read]);

      // Request restore reads once the saves before the row are written
      assign restore_pending[s] = state == ACTIVE && issue_left != 8'd0 && saves_ahead == '0
                                  && !plain_ahead && restore_credit[CACHE];
      assign restore_address[s] = issue_address;
      assign restore_issue_word[s] = issue_word[6:0];
      assign restore_issue_row_end[s] = (issue_left == 8'd1);

      // Report the tile once its last saves are written
      logic [1:0][SAVE_COUNT_BITS-1:0] done_left;
      logic                            done_now;

      always_comb begin
        for (int mark = 0; mark < 2; mark++) begin
          done_left[mark] = done_ahead[mark];
          if (pop && done_ahead[mark] != '0) begin
            done_left[mark] = done_ahead[mark] - 1'b1;
          end
        end
      end

      assign done_now = done_pending[0] && done_ahead[0] == '0;

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          done_pending <= '0;
          done_ahead <= '0;
          ring_done[s] <= 1'b0;
        end else begin
          ring_done[s] <= done_now;
          if (done_now) begin
            done_pending <= {1'b0, done_pending[1]};
            done_ahead <= {done_left[1], done_left[1]};
            if (finish && done_pending[1]) begin
              done_pending[1] <= 1'b1;
              done_ahead[1] <= queue_count_next;
            end else if (finish) begin
              done_pending[0] <= 1'b1;
              done_ahead[0] <= queue_count_next;
            end
          end else begin
            done_ahead <= done_left;
            if (finish && done_pending[0]) begin
              done_pending[1] <= 1'b1;
              done_ahead[1] <= queue_count_next;
            end else if (finish) begin
              done_pending[0] <= 1'b1;
              done_ahead[0] <= queue_count_next;
            end
          end
        end
      end

      // Export the row state to the crossbars
      assign row_active[s] = (state == ACTIVE);
      assign row_first_word[s] = row_start[6:0];
      assign row_last_word[s] = row_last[6:0];
      assign row_next_first_word[s] = next_start[6:0];
      assign row_next_last_word[s] = next_last[6:0];
      assign row_lead[s] = (row_restores_left != 8'd0);
      assign row_final[s] = final_row;
      assign row_next_final[s] = next_final;
      // Hold reads of the leading restored rows and the first column restores below them until they
      // are written, because no array write orders them. Rows that wrap around the ring, or a tile
      // taken before its sum was ready, hold the ring from the restore pointer on.
      assign restore_span_valid[s] = (state == ACTIVE) && (written_left != 8'd0 || row_restores_left != 8'd0);
      assign restore_span_first[s] = (row_restores_left != 8'd0 && lead_wraps) ? 7'd0 : span_first[6:0];
      assign restore_span_last[s] = (row_restores_left == 8'd0) ? span_last : lead_wraps ? 7'd127 : lead_last;
      assign next_span_valid[s] = (state == ACTIVE) && last_seen && next_open;
      assign next_span_first[s] = next_start[6:0];
      assign next_span_last[s] = next_span_end;
      // Hold every read of the ring while restores count as accepted that no span covers: where the
      // slot reuses halos, the next tile's leading restores from the edge after its command, or once
      // the array's last word of the tile is written (at once for a tile without array words), until
      // the ring takes its geometry, and every row of a tile with rx = W
      assign ring_read_wait[s] = (lead_due && (state != ACTIVE || rows_restored || (final_row && last_seen)))
                               || (state == ACTIVE && rx_full);
      assign ring_busy[s] = (state != IDLE) || queue_count != '0 || done_pending != '0 || ring_done[s];
    end else begin : g_plain
      // The last ring never carries halos
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          geom_take[s] <= 1'b0;
        end else begin
          geom_take[s] <= geom_valid[s] && !geom_take[s];
        end
      end

      assign ring_done[s] = 1'b0;
      assign ring_hold[s] = 1'b0;
      assign row_end_hold[s] = 1'b0;
      assign row_active[s] = 1'b0;
      assign row_first_word[s] = '0;
      assign row_last_word[s] = '0;
      assign row_next_first_word[s] = '0;
      assign row_next_last_word[s] = '0;
      assign row_lead[s] = 1'b0;
      assign row_final[s] = 1'b0;
      assign row_next_final[s] = 1'b0;
      assign restore_span_valid[s] = 1'b0;
      assign restore_span_first[s] = '0;
      assign restore_span_last[s] = '0;
      assign next_span_valid[s] = 1'b0;
      assign next_span_first[s] = '0;
      assign next_span_last[s] = '0;
      assign ring_read_wait[s] = 1'b0;
      assign ring_tile_number[s] = '0;
      assign ring_busy[s] = 1'b0;

      logic unused_plain;
      assign unused_plain = ^{ring_wr_en[s], ring_wr_addr[s], ring_wr_data[s], ring_wr_restore[s],
                              ring_wr_tag[s], plain_queued[s], geom_width[s], geom_height[s],
                              geom_ring_rows[s], geom_rx[s], geom_sx[s], geom_ry[s], geom_sy[s],
                              geom_col_save_base[s], geom_col_restore_base[s], geom_row_base[s]};
    end
  end

  function automatic logic save_hold_of(input logic [3:0] slot);
    save_hold_of = 1'b0;
    for (int s = 0; s < HALO_RINGS; s++) begin
      if (32'(slot) == s) begin
        save_hold_of = save_hold[s];
      end
    end
  endfunction

  for (genvar c = 0; c < CACHES; c++) begin : g_cache
    logic [REQUESTERS-1:0]                      request;
    logic [REQUESTERS-1:0]                      masked;
    logic [REQUESTERS-1:0]                      grant;
    logic [REQUESTERS-1:0]                      priority_mask;

    // Restore reads in flight and returned
    logic                                       read_issued;
    logic [3:0]                                 read_issued_slot;
    logic [6:0]                                 read_issued_word;
    logic                                       read_issued_row_end;
    logic                                       read_done;
    logic [3:0]                                 read_done_slot;
    logic [6:0]                                 read_done_word;
    logic                                       read_done_row_end;
    logic [RESTORE_DEPTH-1:0][3:0]              fifo_slot;
    logic [RESTORE_DEPTH-1:0][6:0]              fifo_word;
    logic [RESTORE_DEPTH-1:0]                   fifo_row_end;
    logic [RESTORE_DEPTH-1:0][63:0]             fifo_data;
    logic [RESTORE_POINTER_BITS-1:0]            fifo_read;
    logic [RESTORE_POINTER_BITS-1:0]            fifo_write;
    logic [RESTORE_COUNT_BITS-1:0]              fifo_count;

    // Gather the requests of the slots that share this cache
    always_comb begin
      request = '0;
      for (int member = 0; member < SLOTS_PER_CACHE; member++) begin
        if (c + CACHES * member < HALO_RINGS) begin
          request[2*member] = save_pending[c + CACHES * member];
          request[2*member+1] = restore_pending[c + CACHES * member];
        end
      end
    end

    // Grant one access per cycle round robin
    assign masked = request & priority_mask;
    assign grant = (|masked) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end else if (|grant) begin
        priority_mask <= ~((grant << 1) - 1'b1);
      end
    end

    for (genvar member = 0; member < SLOTS_PER_CACHE; member++) begin : g_member
      assign member_save_grant[c][member] = grant[2*member];
      assign member_restore_grant[c][member] = grant[2*member+1];
    end

    // Register the cache inputs in the controller channel
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        cache_en[c] <= 1'b0;
        cache_we[c] <= 1'b0;
        read_issued <= 1'b0;
        read_done <= 1'b0;
      end else begin
        cache_en[c] <= |grant;
        cache_we[c] <= 1'b0;
        read_issued <= 1'b0;
        for (int member = 0; member < SLOTS_PER_CACHE; member++) begin
          if (grant[2*member]) begin
            cache_we[c] <= 1'b1;
          end
          if (grant[2*member+1]) begin
            read_issued <= 1'b1;
          end
        end
        read_done <= read_issued;
      end
    end

    always_ff @(posedge gclk) begin
      for (int member = 0; member < SLOTS_PER_CACHE; member++) begin
        if (c + CACHES * member < HALO_RINGS) begin
          if (grant[2*member]) begin
            cache_addr[c] <= save_address[c + CACHES * member];
            cache_wdata[c] <= save_data[c + CACHES * member];
          end
          if (grant[2*member+1]) begin
            cache_addr[c] <= restore_address[c + CACHES * member];
            read_issued_slot <= 4'(c + CACHES * member);
            read_issued_word <= restore_issue_word[c + CACHES * member];
            read_issued_row_end <= restore_issue_row_end[c + CACHES * member];
          end
        end
      end
      read_done_slot <= read_issued_slot;
      read_done_word <= read_issued_word;
      read_done_row_end <= read_issued_row_end;
    end

    // Hold returned restores until the ring's write port takes them
    always_ff @(posedge gclk) begin
      if (read_done) begin
        fifo_slot[fifo_write] <= read_done_slot;
        fifo_word[fifo_write] <= read_done_word;
        fifo_row_end[fifo_write] <= read_done_row_end;
        fifo_data[fifo_write] <= cache_rdata[c];
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        fifo_read <= '0;
        fifo_write <= '0;
        fifo_count <= '0;
      end else begin
        if (read_done) begin
          fifo_write <= RESTORE_POINTER_BITS'((32'(fifo_write) + 1) % RESTORE_DEPTH);
        end
        if (restore_grant[c]) begin
          fifo_read <= RESTORE_POINTER_BITS'((32'(fifo_read) + 1) % RESTORE_DEPTH);
        end
        fifo_count <= fifo_count + RESTORE_COUNT_BITS'(read_done) - RESTORE_COUNT_BITS'(restore_grant[c]);
      end
    end

    assign restore_credit[c] = (32'(fifo_count) + 32'(read_issued) + 32'(read_done)) < RESTORE_DEPTH;
    // Offer a restore only while its slot's save queue has room for the save it may cause
    assign restore_valid[c] = (fifo_count != '0) && !save_hold_of(fifo_slot[fifo_read]);
    assign restore_slot[c] = fifo_slot[fifo_read];
    assign restore_word[c] = fifo_word[fifo_read];
    assign restore_row_end[c] = fifo_row_end[fifo_read];
    assign restore_data[c] = fifo_data[fifo_read];
    assign cache_busy[c] = cache_en[c] | read_issued | read_done | (fifo_count != '0);
  end

  // Keep the clock running through a tile and until every queue drains
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tile_in_flight_seen <= 1'b0;
    end else begin
      tile_in_flight_seen <= tile_in_flight;
    end
  end

  // Nothing here runs on the ungated clock
  logic unused_clock;
  assign unused_clock = clk;

  assign clock_enable = tile_in_flight | tile_in_flight_seen | (|geom_valid) | (|geom_take) | (|ring_busy)
                      | (|cache_busy) | (|ring_hold);

endmodule
