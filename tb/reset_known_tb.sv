module reset_known_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CLOCK_HIGH = 0.3703ns;
  localparam realtime CLOCK_LOW = 0.3704ns;
  localparam realtime SERVING_HALF = 0.5ns;
  localparam realtime SERVING_FIRST_EDGE = 0.437ns;
  localparam int RESET_CYCLES = 16;
  localparam int READY_TIMEOUT = 600;
  localparam int DECISION_TIMEOUT = 1500;
  localparam int TRAFFIC_PRBS = 2;

  // two synchronizer flops, then the port registers fall at the third edge
  localparam int SETTLE_EDGES = 3;

  // ports, idle and unknown where the protocol allows it
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] re_tdata = 'x;
  logic [7:0] re_tuser = 'x;
  logic re_tlast = 1'bx;
  logic re_tvalid = 1'b0;
  logic re_tready;
  logic srv_clk = 1'b0;
  logic srv_rst_n = 1'b0;
  logic [63:0] srv_tdata = 'x;
  logic srv_tlast = 1'bx;
  logic srv_tvalid = 1'b0;
  logic srv_tready;
  logic [255:0] dec_tdata;
  logic dec_tlast;
  logic dec_tvalid;
  logic dec_tready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  naics dut (
    .clk(clk),
    .rst_n(rst_n),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tlast(re_tlast),
    .re_tvalid(re_tvalid),
    .re_tready(re_tready),
    .srv_clk(srv_clk),
    .srv_rst_n(srv_rst_n),
    .srv_tdata(srv_tdata),
    .srv_tlast(srv_tlast),
    .srv_tvalid(srv_tvalid),
    .srv_tready(srv_tready),
    .dec_tdata(dec_tdata),
    .dec_tlast(dec_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #CLOCK_LOW clk = 1'b1;
      #CLOCK_HIGH clk = 1'b0;
    end
  end

  initial begin
    #SERVING_FIRST_EDGE;
    forever begin
      srv_clk = 1'b1;
      #SERVING_HALF srv_clk = 1'b0;
      #SERVING_HALF;
    end
  end

  // results by output
  localparam int RE_TREADY = 0;
  localparam int SRV_TREADY = 1;
  localparam int DEC_TVALID = 2;
  localparam int DEC_TLAST = 3;
  localparam int DEC_TDATA = 4;
  localparam int SCAN_OUT = 5;
  localparam int OUTPUTS = 6;

  string names [OUTPUTS] = '{"re_tready", "srv_tready", "dec_tvalid", "dec_tlast", "dec_tdata", "scan_out"};
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int reset_samples [OUTPUTS];
  int reset_raised [OUTPUTS];
  realtime first_raised [OUTPUTS];

  function automatic void record(int index, bit known, bit in_reset, bit low);
    samples[index]++;
    if (!known) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknowns[index]++;
    end
    if (in_reset) begin
      reset_samples[index]++;
      if (!low) begin
        if (reset_raised[index] == 0) begin
          first_raised[index] = $realtime;
        end
        reset_raised[index]++;
      end
    end
  endfunction

  // edges of each clock that have seen a reset low
  int main_low_edges = 0;
  int serving_low_edges = 0;
  int main_in_serving_edges = 0;
  bit main_checking = 1'b0;
  bit serving_checking = 1'b0;
  bit main_in_reset;
  bit serving_in_reset;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    main_low_edges = (rst_n === 1'b0) ? main_low_edges + 1 : 0;
    main_in_reset = main_low_edges >= SETTLE_EDGES;
    if (main_in_reset) begin
      main_checking = 1'b1;
    end
  end

  always @(posedge srv_clk) begin
    serving_low_edges = (srv_rst_n === 1'b0) ? serving_low_edges + 1 : 0;
    main_in_serving_edges = (rst_n === 1'b0) ? main_in_serving_edges + 1 : 0;
    serving_in_reset = (serving_low_edges >= SETTLE_EDGES) || (main_in_serving_edges >= SETTLE_EDGES);
    if (serving_in_reset) begin
      serving_checking = 1'b1;
    end
  end

  // samples in mid-cycle, where every output has settled
  always @(negedge clk) begin
    if (main_checking) begin
      record(RE_TREADY, !$isunknown(re_tready), main_in_reset, re_tready === 1'b0);
      record(DEC_TVALID, !$isunknown(dec_tvalid), main_in_reset, dec_tvalid === 1'b0);
      record(DEC_TLAST, !$isunknown(dec_tlast), 1'b0, 1'b1);
      record(SCAN_OUT, !$isunknown(scan_out), 1'b0, 1'b1);
      if (dec_tvalid === 1'b1) begin
        record(DEC_TDATA, !$isunknown(dec_tdata), 1'b0, 1'b1);
      end
    end
  end

  always @(negedge srv_clk) begin
    if (serving_checking) begin
      record(SRV_TREADY, !$isunknown(srv_tready), serving_in_reset, srv_tready === 1'b0);
    end
  end

  // decision beats taken
  int decisions = 0;

  always @(posedge clk) begin
    if (dec_tvalid === 1'b1 && dec_tready === 1'b1) begin
      decisions++;
    end
  end

  // stream drivers
  task automatic send_re_beat(logic [127:0] data, logic [7:0] user, logic last);
    re_tdata <= data;
    re_tuser <= user;
    re_tlast <= last;
    re_tvalid <= 1'b1;
    do begin
      @(posedge clk);
    end while (re_tready !== 1'b1);
    re_tvalid <= 1'b0;
    re_tdata <= 'x;
    re_tuser <= 'x;
    re_tlast <= 1'bx;
  endtask

  task automatic send_serving_beat(logic [63:0] data, logic last);
    srv_tdata <= data;
    srv_tlast <= last;
    srv_tvalid <= 1'b1;
    do begin
      @(posedge srv_clk);
    end while (srv_tready !== 1'b1);
    srv_tvalid <= 1'b0;
    srv_tdata <= 'x;
    srv_tlast <= 1'bx;
  endtask

  function automatic logic [127:0] re_beat(int prb, int index);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[121:112] = 10'(prb);
    data[125:122] = 4'(index);
    data[127:126] = 2'b00;
    return data;
  endfunction

  // configuration of carrier 0: groups of one PRB from PRB 0, LTE pilots
  function automatic logic [127:0] configuration_beat();
    logic [127:0] data;
    data = '0;
    data[13:4] = 10'd0;
    data[31:16] = 16'd101;
    data[47:32] = 16'd40;
    data[63:56] = 8'd20;
    data[64] = 1'b1;
    return data;
  endfunction

  // one window of one symbol, with two pilots per port in each PRB
  task automatic send_window();
    logic [7:0] user;
    send_re_beat(configuration_beat(), 8'h01, 1'b0);
    for (int prb = 0; prb < TRAFFIC_PRBS; prb++) begin
      for (int index = 0; index < 12; index++) begin
        user = 8'b0000_0110;
        if (index % 3 == 0) begin
          user[3] = 1'b1;
          user[6] = (index % 6 == 3);
        end
        send_re_beat(re_beat(prb, index), user, (prb == TRAFFIC_PRBS - 1) && (index == 11));
      end
    end
  endtask

  task automatic send_serving_rows();
    for (int prb = 0; prb < TRAFFIC_PRBS; prb++) begin
      send_serving_beat(64'(prb), 1'b0);
      for (int beat = 1; beat < 4; beat++) begin
        send_serving_beat({$urandom, $urandom}, beat == 3);
      end
    end
  endtask

  // decision back-pressure: low for one cycle in three once out of reset
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      dec_tready <= (cycle % 3) != 0;
    end
  end

  function automatic int report();
    int failed;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0 || unknowns[index] != 0 || reset_raised[index] != 0) begin
        failed++;
        $write("FAIL %s: %0d of %0d samples unknown", names[index], unknowns[index], samples[index]);
        if (unknowns[index] != 0) begin
          $write(" (first at %0.3f ns)", first_unknown[index]);
        end
      end else begin
        $write("PASS %s: %0d samples known", names[index], samples[index]);
      end
      if (reset_samples[index] != 0) begin
        $write(", %0d of %0d in reset not low", reset_raised[index], reset_samples[index]);
        if (reset_raised[index] != 0) begin
          $write(" (first at %0.3f ns)", first_raised[index]);
        end
      end
      $write("\n");
    end
    if (decisions < TRAFFIC_PRBS) begin
      failed++;
      $display("FAIL traffic: %0d of %0d decision beats", decisions, TRAFFIC_PRBS);
    end else begin
      $display("PASS traffic: %0d of %0d decision beats", decisions, TRAFFIC_PRBS);
    end
    $display("reset_known: %0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    return failed;
  endfunction

  // sequence
  initial begin
    int release_cycle;
    int ready_cycle;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    @(negedge srv_clk);
    srv_rst_n = 1'b1;

    // the clearing sweep keeps both readies low
    while (re_tready !== 1'b1 && cycle - release_cycle < READY_TIMEOUT) begin
      @(posedge clk);
    end
    ready_cycle = cycle;
    $display("re_tready high %0d cycles after rst_n release", ready_cycle - release_cycle);

    if (re_tready === 1'b1) begin
      fork
        send_serving_rows();
        send_window();
      join
      while (decisions < TRAFFIC_PRBS && cycle - ready_cycle < DECISION_TIMEOUT) begin
        @(posedge clk);
      end
      repeat (20) @(posedge clk);
    end
    $display("checked %0d cycles after rst_n release", cycle - release_cycle);

    if (report() != 0) begin
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
