// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift a pattern through every scan chain
// ----------------------------------------------------------------------------
// Each chain is flushed with zeros, then a walking one and random bits are
// shifted in. A chain's length is the first cycle at which its output leaves
// the flushed value, and every later bit must come back, inverted when the
// length is odd because each scan flop has only QN.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS      = 16;
  localparam int WALK_BITS   = 17 * CHAINS;
  localparam int RANDOM_BITS = 512;
  localparam int PATTERN     = WALK_BITS + RANDOM_BITS;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                clk = 1'b0;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic                req_ready;
  logic                rsp_valid;
  logic [1:0]          rsp_op;
  logic [7:0]          rsp_id;
  logic [511:0]        rsp_data;
  logic                l2_link_req;
  logic                l2_req_valid;
  logic                l2_req_op;
  logic [4:0]          l2_req_id;
  logic [41:0]         l2_req_addr;
  logic [63:0]         l2_req_mask;
  logic [511:0]        l2_req_data;
  logic                l2_fill_credit;
  logic                ntc_out_valid;
  logic [35:0]         ntc_out_region;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  brickwork_l1d dut (
    .clk            (clk),
    .rst_n          (1'b0),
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
    .l2_link_ack    (1'b0),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  // ==========================================================================
  // Pattern and record
  // ==========================================================================

  int                  flops;
  int                  spread;
  int                  bound;
  int                  cycles;
  bit [CHAINS-1:0]     pattern [];
  logic [CHAINS-1:0]   observed [];

  function automatic bit pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN) return 1'b0;
    return pattern[index][chain];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int seed;
    int lengths [CHAINS];
    int total;
    int shortest;
    int longest;
    int broken;

    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("scan-shift: FAIL no scan flop count given (+flops=N)");
      $fatal(1, "no flop count");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    // An ECO that adds a flop to one chain names a wider spread.
    if (!$value$plusargs("spread=%d", spread)) spread = 1;
    void'($urandom(seed));

    // A chain longer than this is more than one flop over the mean.
    bound  = (flops + CHAINS - 1) / CHAINS + 2;
    cycles = PATTERN + bound;

    // Walking one in frames of 17 bits, then random bits per chain
    pattern = new[PATTERN];
    for (int index = 0; index < WALK_BITS; index++)
      pattern[index] = (index % 17 == index / 17) ? '1 : '0;
    for (int index = WALK_BITS; index < PATTERN; index++)
      pattern[index] = CHAINS'($urandom);
    observed = new[cycles];

    // Flush
    scan_en = 1'b1;
    scan_in = '0;
    repeat (bound) @(negedge clk);

    // Inputs change and outputs are read at the falling edge; entry k holds
    // what the rising edge k will find.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      observed[edge_index] = scan_out;
      scan_in = edge_index < PATTERN ? pattern[edge_index] : '0;
      @(negedge clk);
    end

    // ========================================================================
    // Verdict by chain
    // ========================================================================

    broken = 0;
    total  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic flushed;
      int   length;
      int   errors;
      bit   inverting;

      flushed = observed[0][chain];
      length  = 0;
      errors  = 0;
      if ($isunknown(flushed)) begin
        $display("chain %2d: output %b after %0d flushing cycles", chain, flushed, bound);
        broken++;
        lengths[chain] = 0;
        continue;
      end
      for (int edge_index = 1; edge_index < cycles && length == 0; edge_index++)
        if (observed[edge_index][chain] !== flushed) length = edge_index;
      if (length == 0 || length > bound) begin
        $display("chain %2d: pattern not returned within %0d cycles", chain, bound);
        broken++;
        lengths[chain] = 0;
        continue;
      end

      // The flushed zeros come out as the parity of the length.
      inverting = length % 2;
      if (flushed !== inverting) begin
        $display("chain %2d: %0d flops but flushed zeros read %b", chain, length, flushed);
        errors++;
      end
      for (int edge_index = length; edge_index < cycles; edge_index++)
        if (observed[edge_index][chain] !== (pattern_bit(chain, edge_index - length) ^ inverting))
          errors++;

      $display("chain %2d: %4d flops, %s, %0d bits wrong", chain, length,
               inverting ? "inverting" : "not inverting", errors);
      lengths[chain] = length;
      total += length;
      if (errors > 0) broken++;
    end

    shortest = lengths[0];
    longest  = lengths[0];
    foreach (lengths[chain]) begin
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest  = lengths[chain] > longest  ? lengths[chain] : longest;
    end

    if (broken == 0 && longest - shortest <= spread && total == flops) begin
      $display("scan-shift: PASS %0d chains of %0d to %0d flops, %0d in all, %0d bits each",
               CHAINS, shortest, longest, total, PATTERN);
      $finish;
    end
    $display("scan-shift: FAIL %0d chains broken, lengths %0d to %0d, %0d of %0d flops in chains",
             broken, shortest, longest, total, flops);
    $fatal(1, "scan shift failed");
  end

  initial begin
    #100ms;
    $display("scan-shift: FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
