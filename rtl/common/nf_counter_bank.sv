// Bank of 32-bit event counters, short low parts in flip-flops and the rest in one block RAM.
module nf_counter_bank #(
  parameter int SLOTS             = 32,                // a power of two, at least 4
  parameter int STEP_WIDTH        = 2,
  parameter int LOW_WIDTH [SLOTS] = '{default: 5}      // 0 leaves the slot without a counter
) (
  input  logic                             clk,
  input  logic                             rst,

  /* verilator lint_off UNUSEDSIGNAL */  // slots without a counter ignore their step
  input  logic [SLOTS-1:0][STEP_WIDTH-1:0] step,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                             read_req,
  input  logic [$clog2(SLOTS)-1:0]         read_index,
  output logic                             read_ack,
  output logic [31:0]                      read_data   // zero except with read_ack
);

  localparam int INDEX_BITS  = $clog2(SLOTS);
  localparam int ROW_BITS    = INDEX_BITS / 2;
  localparam int COLUMN_BITS = INDEX_BITS - ROW_BITS;

  function automatic int widest();
    int result = 1;
    for (int i = 0; i < SLOTS; i++) if (LOW_WIDTH[i] > result) result = LOW_WIDTH[i];
    return result;
  endfunction

  localparam int LOW_MAX = widest();

  // Bits at which some counter adds its carry. The mask lets synthesis drop the others.
  function automatic logic [31:0] carry_weights();
    logic [31:0] result = '0;
    for (int i = 0; i < SLOTS; i++) if (LOW_WIDTH[i] > 0) result[LOW_WIDTH[i]] = 1'b1;
    return result;
  endfunction

  localparam logic [31:0] WEIGHTS = carry_weights();

  // SCAN POSITION
  // One slot a cycle, so every counter is visited once in SLOTS cycles. A slot is visited
  // when both of its one-hot rings point at it, which costs far fewer flip-flops than one
  // ring of SLOTS bits and still keeps a decoder out of every carry.
  logic [INDEX_BITS-1:0]      slot;
  logic [2**COLUMN_BITS-1:0]  column_hot;
  logic [2**ROW_BITS-1:0]     row_hot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot       <= '0;
      column_hot <= (2**COLUMN_BITS)'(1);
      row_hot    <= (2**ROW_BITS)'(1);
    end else begin
      slot       <= slot + 1'b1;
      column_hot <= {column_hot[2**COLUMN_BITS-2:0], column_hot[2**COLUMN_BITS-1]};
      if (column_hot[2**COLUMN_BITS-1]) row_hot <= {row_hot[2**ROW_BITS-2:0], row_hot[2**ROW_BITS-1]};
    end
  end

  // LOW-ORDER COUNTERS
  // The RAM word of a counter keeps its low bits at zero. A carry out of the low bits is
  // held until the scan adds it to the word, so the instance must size every low part to
  // wrap at most once between two visits.
  logic [SLOTS-1:0][LOW_MAX-1:0] low;
  logic [SLOTS-1:0]              carry;

  for (genvar i = 0; i < SLOTS; i++) begin : counter
    localparam int WIDTH = LOW_WIDTH[i];

    if (WIDTH == 0) begin : none
      assign low[i]   = '0;
      assign carry[i] = 1'b0;
    end else begin : live
      logic [WIDTH-1:0] count;
      logic [WIDTH:0]   next;
      logic             held;
      logic             visit;

      assign visit = row_hot[i >> COLUMN_BITS] && column_hot[i % (2**COLUMN_BITS)];
      assign next  = {1'b0, count} + (WIDTH+1)'(step[i]);

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          count <= '0;
          held  <= 1'b0;
        end else begin
          count <= next[WIDTH-1:0];
          held  <= next[WIDTH] || (held && !visit);
        end
      end

      assign low[i]   = LOW_MAX'(count);
      assign carry[i] = held;
    end
  end

  // READ-MODIFY-WRITE
  // The RAM word of a slot is read in the first stage and registered in the second, to
  // keep the block RAM's slow output off the adder. The third stage adds the carry and the
  // fourth writes the word back. The next visit to the same word is SLOTS cycles later, so
  // no bypass is needed. After a reset the first round writes the carries alone, because
  // the RAM itself is not cleared.
  (* ram_style = "block" *) logic [31:0] memory [SLOTS];

  logic [31:0]           stored;
  logic [31:0]           stored_q;
  logic [INDEX_BITS-1:0] slot_1;
  logic [INDEX_BITS-1:0] slot_2;
  logic [INDEX_BITS-1:0] slot_3;
  logic                  clear_1;
  logic [31:0]           addend_1;
  logic [31:0]           addend_2;
  logic [31:0]           total;
  logic                  clearing;

  always_ff @(posedge clk) begin
    stored <= memory[slot];
    if (clear_1) stored_q <= '0;
    else         stored_q <= stored;
    memory[slot_3] <= total;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_1   <= '0;
      slot_2   <= '0;
      slot_3   <= '0;
      clear_1  <= 1'b1;
      addend_1 <= '0;
      addend_2 <= '0;
      total    <= '0;
      clearing <= 1'b1;
    end else begin
      slot_1   <= slot;
      clear_1  <= clearing;
      addend_1 <= (32'(carry[slot]) << LOW_WIDTH[slot]) & WEIGHTS;

      slot_2   <= slot_1;
      addend_2 <= addend_1;

      slot_3 <= slot_2;
      total  <= stored_q + addend_2;

      if (slot == INDEX_BITS'(SLOTS - 1)) clearing <= 1'b0;
    end
  end

  // READS
  // A read waits for the scan to reach its counter, at most SLOTS cycles, and answers
  // three cycles later, while total holds the word being written back, with the low bits
  // taken in the same cycle as the carry. The value holds every event before that cycle.
  logic                  read_open;
  logic [INDEX_BITS-1:0] read_slot;
  logic                  reached;
  logic                  take_1;
  logic                  take_2;
  logic [LOW_MAX-1:0]    read_low;

  assign reached = read_open && slot == read_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_open <= 1'b0;
      read_slot <= '0;
      take_1    <= 1'b0;
      take_2    <= 1'b0;
      read_ack  <= 1'b0;
    end else begin
      if (read_req) begin
        read_open <= 1'b1;
        read_slot <= read_index;
      end else if (reached) begin
        read_open <= 1'b0;
      end

      take_1    <= reached;
      take_2    <= take_1;
      read_ack  <= take_2;
    end
  end

  // The low bits need no reset, because they are read only with read_ack.
  always_ff @(posedge clk) begin
    if (reached) read_low <= low[read_slot];
  end

  assign read_data = read_ack ? total | 32'(read_low) : '0;

endmodule
