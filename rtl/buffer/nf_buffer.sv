// Packet buffer RAM of one slice with byte parity and its write and read arbiters.
module nf_buffer #(
  parameter int WRITERS = 7,
  parameter int READERS = 7,
  parameter int TAG_W   = 5,
  localparam int ID_W   = $clog2(READERS)
) (
  input  logic                           clk,
  input  logic                           rst,

  // Writers and readers are served in fixed priority, the lowest index first.
  input  logic [WRITERS-1:0]             wr_req,
  input  logic [WRITERS-1:0][12:0]       wr_addr,
  input  logic [WRITERS-1:0][63:0]       wr_data,
  input  logic [WRITERS-1:0][7:0]        wr_strobe,
  output logic [WRITERS-1:0]             wr_grant,

  input  logic [READERS-1:0]             rd_req,
  input  logic [READERS-1:0][12:0]       rd_addr,
  input  logic [READERS-1:0][TAG_W-1:0]  rd_tag,
  output logic [READERS-1:0]             rd_grant,
  output logic                           rd_yield,      // the last reader is not served

  output logic                           ret_valid,     // four cycles after the grant
  output logic [ID_W-1:0]                ret_id,
  output logic [TAG_W-1:0]               ret_tag,
  output logic [63:0]                    ret_data,
  output logic                           ret_parity_error
);

  localparam int WORDS = 8192;

  // WRITE ARBITER
  // Fixed priority in writer order. The egress slot and the free list request from their
  // state registers, so the grant of the last writer is two gates from flip-flops.
  logic        mem_we;
  logic [12:0] mem_waddr;
  logic [63:0] mem_wdata;
  logic [7:0]  mem_strobe;
  logic [71:0] mem_wlanes;
  logic [12:0] next_waddr;
  logic [63:0] next_wdata;
  logic [7:0]  next_strobe;

  always_comb begin
    wr_grant    = '0;
    next_waddr  = wr_addr[WRITERS-1];
    next_wdata  = wr_data[WRITERS-1];
    next_strobe = wr_strobe[WRITERS-1];
    for (int i = WRITERS - 1; i >= 0; i--)
      if (wr_req[i]) begin
        wr_grant    = '0;
        wr_grant[i] = 1'b1;
        next_waddr  = wr_addr[i];
        next_wdata  = wr_data[i];
        next_strobe = wr_strobe[i];
      end
  end

  // WRITE STAGE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) mem_we <= 1'b0;
    else     mem_we <= wr_req != '0;
  end

  always_ff @(posedge clk) begin
    mem_waddr  <= next_waddr;
    mem_wdata  <= next_wdata;
    mem_strobe <= next_strobe;
  end

  // Lane i holds data byte i in bits [9i+7:9i] and its even parity in bit 9i+8. The parity
  // is formed after the write register, so the arbiter and the parity tree are timed apart.
  always_comb
    for (int lane = 0; lane < 8; lane++)
      mem_wlanes[9*lane +: 9] = {^mem_wdata[8*lane +: 8], mem_wdata[8*lane +: 8]};

  // RAM
  // Each quarter of the address space is read into its own register, and the quarters are
  // ORed after it, because the block RAM's clock-to-output delay leaves no time for logic in
  // the same cycle. A quarter that is not addressed clears its output latch with the block
  // RAM's own synchronous reset, so the OR needs no select. A read in the cycle of a write
  // to the same word is undefined, and no unit depends on it.
  logic [12:0]      mem_raddr;
  logic [3:0][71:0] quarter_word;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : bank
    (* no_rw_check *) logic [71:0] words [WORDS / 4];
    logic [71:0] read_data;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 8; lane++)
        if (mem_we && mem_waddr[12:11] == 2'(quarter) && mem_strobe[lane])
          words[mem_waddr[10:0]][9*lane +: 9] <= mem_wlanes[9*lane +: 9];
    end

    always_ff @(posedge clk) begin
      if (mem_raddr[12:11] != 2'(quarter)) read_data <= '0;
      else                                 read_data <= words[mem_raddr[10:0]];
      quarter_word[quarter] <= read_data;
    end
  end

  // READ ARBITER
  // The last requester, the egress read sequencer, is served first, so its step never
  // waits for a grant. After a cycle in which it kept another requester waiting it yields
  // for one cycle, and the others are served in fixed priority.
  logic [ID_W-1:0] rd_pick;
  logic            rd_any;
  logic            others;

  assign others = rd_req[READERS-2:0] != '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rd_yield <= 1'b0;
    else     rd_yield <= others && rd_grant[READERS-1];
  end

  always_comb begin
    rd_any   = others || (rd_req[READERS-1] && !rd_yield);
    rd_pick  = ID_W'(READERS - 1);
    rd_grant = '0;
    if (rd_yield || !rd_req[READERS-1])
      for (int i = READERS - 2; i >= 0; i--)
        if (rd_req[i]) rd_pick = ID_W'(i);
    if (rd_any) rd_grant[rd_pick] = 1'b1;
  end

  // READ PIPELINE
  logic                  stage1_valid, stage2_valid, stage3_valid;
  logic [ID_W-1:0]       stage1_id, stage2_id, stage3_id;
  logic [TAG_W-1:0]      stage1_tag, stage2_tag, stage3_tag;
  logic [71:0]           read_word;

  assign read_word = quarter_word[0] | quarter_word[1] | quarter_word[2] | quarter_word[3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      ret_valid    <= 1'b0;
    end else begin
      stage1_valid <= rd_any;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      ret_valid    <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    mem_raddr  <= rd_addr[rd_pick];
    stage1_id  <= rd_pick;
    stage1_tag <= rd_tag[rd_pick];
    stage2_id  <= stage1_id;
    stage2_tag <= stage1_tag;
    stage3_id  <= stage2_id;
    stage3_tag <= stage2_tag;
    ret_id     <= stage3_id;
    ret_tag    <= stage3_tag;
    for (int lane = 0; lane < 8; lane++) ret_data[8*lane +: 8] <= read_word[9*lane +: 8];
    ret_parity_error <= 1'b0;
    for (int lane = 0; lane < 8; lane++)
      if (^read_word[9*lane +: 9]) ret_parity_error <= 1'b1;
  end

endmodule
