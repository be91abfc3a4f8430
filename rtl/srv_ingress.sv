module srv_ingress
  import naics_pkg::*;
(
  input  logic srv_clk,
  input  logic srv_reset,
  input  logic srv_quiet,
  input  logic peer_reset,
  input  logic peer_quiet,

  input  logic [63:0] srv_tdata,
  input  logic srv_tlast,
  input  logic srv_tvalid,
  output logic srv_tready,

  input  logic clk,
  input  logic fifo_reset,
  input  logic main_busy,

  output logic wr_valid,
  output logic [9:0] wr_prb,
  output logic [SERVING_BITS-1:0] wr_data,
  input  logic wr_ready
);

  // main-domain busy, registered before it crosses
  logic busy_source;
  logic busy_synced;

  always_ff @(posedge clk) begin
    busy_source <= main_busy;
  end

  bit_sync #(
    .WIDTH(1)
  ) u_busy_sync (
    .clk(srv_clk),
    .d(busy_source),
    .q(busy_synced)
  );

  // port register
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_last;
  logic accept;
  logic room;
  logic hold;
  logic peer_down;

  assign accept = srv_tvalid & srv_tready;
  assign peer_down = peer_quiet | peer_reset;
  assign hold = srv_quiet | srv_reset | peer_down;

  always_ff @(posedge srv_clk) begin
    if (srv_reset) begin
      srv_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      srv_tready <= ~hold & ~busy_synced & room;
      beat_valid <= accept;
    end
  end

  always_ff @(posedge srv_clk) begin
    if (accept) begin
      beat_data <= srv_tdata;
      beat_last <= srv_tlast;
    end
  end

  // packet framing
  logic [1:0] count;
  logic dropping;
  logic write_enable;
  logic complete;
  logic [1:0] count_next;
  logic dropping_next;

  assign write_enable = beat_valid & ~dropping;
  assign complete = write_enable & beat_last & (count == 2'd3);

  always_comb begin
    count_next = count;
    dropping_next = dropping;
    if (beat_valid) begin
      if (dropping) begin
        dropping_next = ~beat_last;
      end else if (beat_last) begin
        count_next = 2'd0;
      end else if (count == 2'd3) begin
        count_next = 2'd0;
        dropping_next = 1'b1;
      end else begin
        count_next = count + 2'd1;
      end
    end
    // the rest of a packet that a main-domain reset cut is dropped
    if (peer_down & (count_next != 2'd0)) begin
      count_next = 2'd0;
      dropping_next = 1'b1;
    end
  end

  always_ff @(posedge srv_clk) begin
    if (srv_reset) begin
      count <= 2'd0;
      dropping <= 1'b0;
    end else begin
      count <= count_next;
      dropping <= dropping_next;
    end
  end

  // FIFO
  logic read_valid;
  logic [201:0] read_data;
  logic read_take;

  serving_fifo u_fifo (
    .srv_clk(srv_clk),
    .srv_reset(srv_reset | peer_reset),
    .write_enable(write_enable),
    .write_beat(count),
    .write_data(beat_data),
    .commit(complete & ~hold),
    .room(room),
    .clk(clk),
    .fifo_reset(fifo_reset),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_take(read_take)
  );

  // serving row to the banks, dropped with the FIFO by its reset
  logic row_valid;

  assign wr_valid = row_valid & ~fifo_reset;
  assign read_take = read_valid & ~fifo_reset & (~row_valid | wr_ready);

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      row_valid <= 1'b0;
    end else if (read_take) begin
      row_valid <= 1'b1;
    end else if (wr_ready) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      wr_prb <= read_data[201:192];
      wr_data <= read_data[SERVING_BITS-1:0];
    end
  end

endmodule
