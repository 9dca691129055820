// Tile command intake and done status

module tsu_cmd #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cmd_valid,
  input  logic [47:0]      cmd_data,
  output logic             cmd_ready,
  output logic             done_valid,
  output logic [15:0]      done_data,
  input  logic             done_ready,

  input  logic [3:0]       last_slot,

  output logic             walk_start,
  output logic [15:0]      walk_x0,
  output logic [15:0]      walk_y0,
  output logic [7:0]       walk_tcol,
  input  logic             walk_pending,

  input  logic [SLOTS-1:0] stream_issued,
  input  logic [SLOTS-1:0] stream_near_end,
  input  logic [SLOTS-1:0] ring_done,

  output logic             tile_in_flight,
  output logic [1:0]       command_count,
  output logic             busy
);

  logic                  ready;
  logic                  accept;
  logic                  take;
  logic [1:0]            tiles;
  logic [1:0][7:0]       tags;
  logic                  done;
  logic [SLOTS-1:0]      stream_active;
  logic [SLOTS-1:0]      ring_active;
  logic [SLOTS-1:0][1:0] streams_ended;
  logic [SLOTS-1:0][1:0] rings_ended;
  logic                  head_ended;
  logic                  waiting;
  logic                  nearly_streamed;

  assign accept = cmd_valid && cmd_ready;
  assign take = done_valid && done_ready;

  // Active streams are 0 .. LAST_SLOT and rings with halos 0 .. LAST_SLOT - 1
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stream_active[s] = 4'(s) <= last_slot;
      ring_active[s] = 4'(s) < last_slot;
    end
  end

  // Capture the command and start its walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_start <= 1'b0;
    end else begin
      walk_start <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      walk_x0 <= cmd_data[15:0];
      walk_y0 <= cmd_data[31:16];
      walk_tcol <= cmd_data[39:32];
    end
  end

  // Count tiles in flight and keep their tags in command order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles <= 2'd0;
      tags <= '0;
    end else begin
      tiles <= tiles + 2'(accept) - 2'(take);
      if (take) begin
        tags[0] <= tags[1];
      end
      if (accept) begin
        tags[tiles - 2'(take)] <= cmd_data[47:40];
      end
    end
  end

  // Number the accepted commands, so that each lane write knows the tiles accepted before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count <= 2'd0;
    end else if (accept) begin
      command_count <= command_count + 2'd1;
    end
  end

  // Count the tiles that each stream and ring has finished but not yet reported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streams_ended <= '0;
      rings_ended <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        streams_ended[s] <= streams_ended[s] + 2'(stream_issued[s]) - 2'(take && stream_active[s]);
        rings_ended[s] <= rings_ended[s] + 2'(ring_done[s]) - 2'(take && ring_active[s]);
      end
    end
  end

  always_comb begin
    head_ended = tiles != 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (stream_active[s] && streams_ended[s] == 2'd0) begin
        head_ended = 1'b0;
      end
      if (ring_active[s] && rings_ended[s] == 2'd0) begin
        head_ended = 1'b0;
      end
    end
  end

  // Send the done status of the oldest tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (done) begin
      done <= !take;
    end else begin
      done <= head_ended;
    end
  end

  // Take a command when no tile waits and the streaming tile is nearly issued
  assign waiting = walk_start || walk_pending;
  assign nearly_streamed = |(stream_near_end & stream_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !accept
               && (tiles == 2'd0 || (tiles == 2'd1 && !waiting && nearly_streamed));
    end
  end

  assign cmd_ready = ready && rst_n;
  assign done_valid = done && rst_n;
  assign done_data = {8'h00, tags[0]};
  assign tile_in_flight = tiles != 2'd0;
  assign busy = tiles != 2'd0;

endmodule
