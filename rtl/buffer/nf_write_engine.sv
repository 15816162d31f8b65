// Shared writer of the slice's five frame streams: stages their words, takes cells and writes them round robin.
module nf_write_engine #(
  parameter int SOURCES = 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      enable,            // free list built

  input  logic [SOURCES-1:0]        in_valid,
  output logic [SOURCES-1:0]        in_ready,
  input  logic [SOURCES-1:0][63:0]  in_data,
  input  logic [SOURCES-1:0]        in_sop,
  input  logic [SOURCES-1:0]        in_eop,
  input  logic [SOURCES-1:0][2:0]   in_bytes,
  input  logic [SOURCES-1:0]        in_cut,            // with in_eop, the frame makes no record

  input  logic                      cell_valid,        // a cached cell is offered
  input  logic [8:0]                cached_cell,
  output logic                      cell_take,
  input  logic                      none_free,

  output logic                      wr_req,
  output logic [12:0]               wr_addr,
  output logic [63:0]               wr_data,
  input  logic                      wr_grant,

  output logic                      free_req,
  output logic [8:0]                free_first,
  output logic [8:0]                free_last,
  output logic [3:0]                free_cells,
  input  logic                      free_ack,

  input  logic [SOURCES-1:0]        result_busy,       // the join still holds the source's result
  output logic [SOURCES-1:0]        done,
  output logic [8:0]                first_cell,
  output logic [10:0]               length,
  output logic                      stored,
  output logic [SOURCES-1:0]        no_cell            // pulse, a frame was dropped for want of a cell
);

  localparam int SW = $clog2(SOURCES);

  typedef struct packed {
    logic        cut;
    logic [2:0]  bytes;
    logic        eop;
    logic        sop;
    logic [63:0] data;
  } word_t;

  // Per-source frame context, kept in distributed RAM.
  typedef struct packed {
    logic [8:0]  current;
    logic [8:0]  first;
    logic [3:0]  cells;
    logic [3:0]  index;
    logic        full;                               // the current cell has no room, or none is open
    logic [10:0] length;
    logic        dropping;
    logic        refused;
  } context_t;

  // STAGING
  // One word a source, taken only into an empty stage, so the ready never waits on a step.
  // A source stops taking words from the end of a frame until the join has given away its
  // result, because the parser keeps one result a port and a short frame behind would
  // overwrite it.
  word_t [SOURCES-1:0] staged;
  logic [SOURCES-1:0]  full;
  logic [SOURCES-1:0]  closing;
  logic [SOURCES-1:0]  pop;
  logic [SOURCES-1:0]  take;

  for (genvar s = 0; s < SOURCES; s++) begin : staging
    assign in_ready[s] = enable && !full[s] && !closing[s] && !result_busy[s] && !done[s];
    assign take[s]     = in_valid[s] && in_ready[s];

    always_ff @(posedge clk) begin
      if (take[s])
        staged[s] <= '{cut: in_cut[s] && in_eop[s], bytes: in_bytes[s],
                       eop: in_eop[s], sop: in_sop[s], data: in_data[s]};
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        full[s]    <= 1'b0;
        closing[s] <= 1'b0;
      end else begin
        if (take[s])     full[s] <= 1'b1;
        else if (pop[s]) full[s] <= 1'b0;
        if (take[s] && in_eop[s]) closing[s] <= 1'b1;
        else if (done[s])         closing[s] <= 1'b0;
      end
    end
  end

  // PICK
  // A source is not picked while it is in the context or the execute stage, so each step
  // reads the context and the staged word left by the source's last step.
  logic [SOURCES-1:0] candidate;
  logic [SW-1:0]      pick, last_pick;
  logic               pick_any;
  logic               c_valid, e_valid;
  logic [SW-1:0]      c_source, e_source;

  always_comb begin
    candidate = full;
    if (c_valid) candidate[c_source] = 1'b0;
    if (e_valid) candidate[e_source] = 1'b0;
    pick_any = candidate != '0;
    pick     = '0;
    for (int i = SOURCES - 1; i >= 0; i--)
      if (candidate[i]) pick = SW'(i);
    for (int i = SOURCES - 1; i >= 0; i--)
      if (candidate[i] && i > int'(last_pick)) pick = SW'(i);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c_valid   <= 1'b0;
      c_source  <= '0;
      last_pick <= '0;
    end else begin
      c_valid  <= pick_any;
      c_source <= pick;
      if (pick_any) last_pick <= pick;
    end
  end

  // CONTEXT STAGE
  (* ram_style = "distributed" *) context_t contexts [8];

  context_t e_context;
  /* verilator lint_off UNUSEDSIGNAL */  // the start flag is applied in the context stage
  word_t    e_word;
  /* verilator lint_on UNUSEDSIGNAL */
  context_t written_context;
  logic     context_write;

  always_ff @(posedge clk) begin
    if (context_write) contexts[e_source] <= written_context;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_valid  <= 1'b0;
      e_source <= '0;
    end else begin
      e_valid  <= c_valid;
      e_source <= c_source;
    end
  end

  // A start of frame opens a fresh chain whatever came before it.
  context_t c_context;
  word_t    c_word;

  always_comb begin
    c_word    = staged[c_source];
    c_context = contexts[c_source];
    if (c_word.sop) begin
      c_context.cells    = '0;
      c_context.full     = 1'b1;
      c_context.length   = '0;
      c_context.dropping = 1'b0;
      c_context.refused  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    e_context <= c_context;
    e_word    <= c_word;
  end

  // EXECUTE STAGE
  // One step is at most one write: a data word, or the link of a new cell, in which case
  // the word stays staged for the source's next step.
  context_t frame;
  context_t next;
  logic     need_cell;
  logic     ends;                                    // the frame's result is given this step
  logic     want_write, want_free, blocked;
  logic     commit;
  logic [10:0] word_bytes;

  assign frame      = e_context;
  assign word_bytes = (e_word.eop && e_word.bytes != '0) ? 11'(e_word.bytes) : 11'd8;

  assign need_cell = !frame.dropping && !e_word.cut && frame.full;

  always_comb begin
    next       = frame;
    want_write = 1'b0;
    want_free  = 1'b0;
    blocked    = 1'b0;
    ends       = 1'b0;
    wr_addr    = {frame.current, frame.index};
    wr_data    = e_word.data;

    if (e_word.cut) begin
      // A cut frame returns the cells it holds, unless a refusal returned them already.
      want_free = !frame.dropping && frame.cells != '0;
      ends      = 1'b1;
      next.dropping = 1'b1;
    end else if (frame.dropping) begin
      ends = e_word.eop;
    end else if (need_cell && cell_valid) begin
      next.current = cached_cell;
      next.cells   = frame.cells + 1'b1;
      next.full    = 1'b0;
      if (frame.cells == '0) begin
        want_write   = 1'b1;
        wr_addr      = {cached_cell, 4'd3};
        next.first   = cached_cell;
        next.index   = 4'd4;
        next.length  = frame.length + word_bytes;
        ends         = e_word.eop;
      end else begin
        // Only bits [8:0] of a link word are ever read, so the rest carries the staged
        // word and needs no clearing.
        want_write   = 1'b1;
        wr_addr      = {frame.current, 4'd0};
        wr_data[8:0] = cached_cell;
        next.index   = 4'd1;
      end
    end else if (need_cell && none_free) begin
      want_free     = frame.cells != '0;
      next.dropping = 1'b1;
      next.refused  = 1'b1;
      ends          = e_word.eop;
    end else if (need_cell) begin
      blocked = 1'b1;
    end else begin
      want_write  = 1'b1;
      next.index  = frame.index + 1'b1;
      next.full   = frame.index == 4'd15;
      next.length = frame.length + word_bytes;
      ends        = e_word.eop;
    end

  end

  // The word stays staged when the step only links a new cell.
  always_comb begin
    commit = e_valid && !blocked && (!want_write || wr_grant) && (!want_free || !free_req);
    pop    = '0;
    if (commit && !(need_cell && cell_valid && frame.cells != '0)) pop[e_source] = 1'b1;
  end

  assign wr_req        = e_valid && want_write && !blocked;
  assign cell_take     = commit && need_cell && cell_valid;
  assign context_write = commit;
  assign written_context = next;

  // FREE REQUEST
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_req   <= 1'b0;
      free_first <= '0;
      free_last  <= '0;
      free_cells <= '0;
    end else if (commit && want_free) begin
      free_req   <= 1'b1;
      free_first <= frame.first;
      free_last  <= frame.current;
      free_cells <= frame.cells;
    end else if (free_ack) begin
      free_req <= 1'b0;
    end
  end

  // RESULT
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      done       <= '0;
      no_cell    <= '0;
      first_cell <= '0;
      length     <= '0;
      stored     <= 1'b0;
    end else begin
      done    <= '0;
      no_cell <= '0;
      if (commit && ends) begin
        done[e_source]    <= 1'b1;
        no_cell[e_source] <= next.refused && !e_word.cut;
        first_cell        <= next.first;
        length            <= next.length;
        stored            <= !next.dropping;
      end
    end
  end

endmodule
