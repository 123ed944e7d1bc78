// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after reset from an unknown start
// ----------------------------------------------------------------------------
// Every register starts unknown. The inputs sit at idle values, with the L2
// side answering the link request one cycle later, as the interface allows.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 3;
  localparam int AFTER_CYCLES = 64;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n;
  logic          req_ready;
  logic          rsp_valid;
  logic [1:0]    rsp_op;
  logic [7:0]    rsp_id;
  logic [511:0]  rsp_data;
  logic          l2_link_req;
  logic          l2_link_ack;
  logic          l2_req_valid;
  logic          l2_req_op;
  logic [4:0]    l2_req_id;
  logic [41:0]   l2_req_addr;
  logic [63:0]   l2_req_mask;
  logic [511:0]  l2_req_data;
  logic          l2_fill_credit;
  logic          ntc_out_valid;
  logic [35:0]   ntc_out_region;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [15:0]   scan_out;

  brickwork_l1d dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_op         (2'd0),
    .req_id         (8'd0),
    .req_addr       (48'd0),
    .req_mask       (64'd0),
    .req_data       (512'd0),
    .req_lane       (64'd0),
    .rsp_valid      (rsp_valid),
    .rsp_op         (rsp_op),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .l2_link_req    (l2_link_req),
    .l2_link_ack    (l2_link_ack),
    .l2_req_valid   (l2_req_valid),
    .l2_req_op      (l2_req_op),
    .l2_req_id      (l2_req_id),
    .l2_req_addr    (l2_req_addr),
    .l2_req_mask    (l2_req_mask),
    .l2_req_data    (l2_req_data),
    .l2_req_credit  (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     (5'd0),
    .l2_fill_data   (512'd0),
    .l2_fill_credit (l2_fill_credit),
    .ntc_in_valid   (1'b0),
    .ntc_in_region  (36'd0),
    .ntc_out_valid  (ntc_out_valid),
    .ntc_out_region (ntc_out_region),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #0.4545 clk = ~clk;

  // L2 side of the link: the acknowledge follows the request by one cycle.
  always @(posedge clk)
    l2_link_ack <= rst_n === 1'b0 ? 1'b0 : l2_link_req;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // scan_out is left out: it carries chain data, which is defined only in
  // the shift mode, and the last flop of a chain may hold data with no reset.
  localparam int OUTPUTS = 8;

  logic [15:0] control [OUTPUTS];
  string       names   [OUTPUTS] = '{"req_ready", "rsp_valid", "rsp_op", "l2_link_req", "l2_req_valid",
                                     "l2_fill_credit", "reg_ack", "ntc_out_valid"};
  int          widths  [OUTPUTS] = '{1, 1, 2, 1, 1, 1, 1, 1};

  assign control[0] = 16'(req_ready);
  assign control[1] = 16'(rsp_valid);
  assign control[2] = 16'(rsp_op);
  assign control[3] = 16'(l2_link_req);
  assign control[4] = 16'(l2_req_valid);
  assign control[5] = 16'(l2_fill_credit);
  assign control[6] = 16'(reg_ack);
  assign control[7] = 16'(ntc_out_valid);

  initial begin
    string subject;
    int    reset_cycles;
    int    unknown [OUTPUTS];
    int    link_up_cycle;
    string missed;

    subject = "design";
    void'($value$plusargs("design=%s", subject));
    reset_cycles = RESET_CYCLES;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    l2_link_ack   = 1'b0;
    rst_n         = 1'b0;
    link_up_cycle = -1;
    foreach (unknown[index]) unknown[index] = 0;

    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;

    // Outputs are read at the falling edge, after each rising edge.
    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      foreach (control[index]) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0)
            $display("cycle %0d after reset: %s = %s", cycle, names[index],
                     $sformatf("%b", control[index]).substr(16 - widths[index], 15));
          unknown[index]++;
        end
      end
      if (link_up_cycle < 0 && l2_link_req === 1'b1) link_up_cycle = cycle;
    end

    missed = "";
    foreach (unknown[index])
      if (unknown[index] > 0)
        missed = {missed, $sformatf(" %s (%0d cycles)", names[index], unknown[index])};
    if (ntc_out_valid !== 1'b0)
      missed = {missed, $sformatf(" ntc_out_valid %b at the end", ntc_out_valid)};
    if (link_up_cycle < 0)
      missed = {missed, " l2_link_req never raised"};

    if (missed == "") begin
      $display("reset-x: PASS on %s, %0d cycles of reset, control outputs known for %0d cycles after, link request at cycle %0d",
               subject, reset_cycles, AFTER_CYCLES, link_up_cycle);
      $finish;
    end
    $display("reset-x: FAIL on %s, after %0d cycles of reset, unknown in %0d cycles:%s", subject, reset_cycles, AFTER_CYCLES, missed);
    $fatal(1, "control outputs unknown after reset");
  end

endmodule
