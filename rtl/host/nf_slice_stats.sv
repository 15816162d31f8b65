// Statistics window of one slice, counters in block RAM behind short low-order counters.
module nf_slice_stats
  import nf_pkg::REG_AW;
  import nf_conn_pkg::ct_stat_t;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              end_valid,      // one record ends at egress
  input  logic [1:0]        end_kind,       // 0 forwarded, 1 to the host, 2 dropped
  input  logic [3:0]        end_reason,     // with kind 2
  input  logic              record,         // record granted by the ingress arbiter
  input  logic              injected,       // injected record granted
  input  ct_stat_t          conn_stat,
  input  logic              l2_learned,
  input  logic              acl_match,
  input  logic              no_cell,

  input  logic              reg_req,
  input  logic              reg_we,
  /* verilator lint_off UNUSEDSIGNAL */  // the slice decodes the window, this unit the offset
  input  logic [REG_AW-1:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */  // the counters are read only
  input  logic [31:0]       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              reg_ack,
  output logic [31:0]       reg_rdata
);

  // COUNTER INDEX, word offset in the window
  localparam int C_RECORDS       = 16;
  localparam int C_FORWARDED     = 17;
  localparam int C_TO_HOST       = 18;
  localparam int C_INJECTED      = 19;
  localparam int C_CT_LOOKUPS    = 20;
  localparam int C_CT_HITS       = 21;
  localparam int C_CT_INSERTS    = 22;
  localparam int C_CT_FAILS      = 23;
  localparam int C_CT_WALKS      = 24;
  localparam int C_CT_CORRECTED  = 25;
  localparam int C_CT_DOUBLE     = 26;
  localparam int C_CT_LOST       = 27;
  localparam int C_L2_LEARNED    = 28;
  localparam int C_ACL_MATCHES   = 29;
  localparam int C_BUF_NO_CELL   = 30;
  localparam int SLOTS           = 32;

  // EVENTS
  logic [SLOTS-1:0][1:0] increment;

  always_comb begin
    increment = '0;
    if (end_valid && end_kind == 2'd2 && end_reason != 4'd0) increment[end_reason] = 2'd1;
    increment[C_RECORDS]      = {1'b0, record};
    increment[C_FORWARDED]    = {1'b0, end_valid && end_kind == 2'd0};
    increment[C_TO_HOST]      = {1'b0, end_valid && end_kind == 2'd1};
    increment[C_INJECTED]     = {1'b0, injected};
    increment[C_CT_LOOKUPS]   = conn_stat.lookups;
    increment[C_CT_HITS]      = conn_stat.hits;
    increment[C_CT_INSERTS]   = conn_stat.inserts;
    increment[C_CT_FAILS]     = conn_stat.insert_fails;
    increment[C_CT_WALKS]     = conn_stat.walks;
    increment[C_CT_CORRECTED] = conn_stat.ecc_corrected;
    increment[C_CT_DOUBLE]    = conn_stat.ecc_double;
    increment[C_CT_LOST]      = conn_stat.lost;
    increment[C_L2_LEARNED]   = {1'b0, l2_learned};
    increment[C_ACL_MATCHES]  = {1'b0, acl_match};
    increment[C_BUF_NO_CELL]  = {1'b0, no_cell};
  end

  // COUNTER BANK
  // Between two visits a counter gains at most 32 (one event a cycle) or 96 (the engine's
  // 2-bit increments), so 5 and 7 low bits carry at most once.
  function automatic bit engine_counter(input int index);
    return index >= C_CT_LOOKUPS && index <= C_CT_LOST;
  endfunction

  typedef int widths_t [SLOTS];

  function automatic widths_t low_widths();
    widths_t widths;
    for (int i = 0; i < SLOTS; i++) widths[i] = engine_counter(i) ? 7 : 5;
    widths[0]         = 0;                       // DROPS[0]
    widths[SLOTS - 1] = 0;
    return widths;
  endfunction

  logic        in_range;
  logic        answer_zero;
  logic        count_ack;
  logic [31:0] count_data;

  assign in_range = reg_addr[13:5] == '0;

  nf_counter_bank #(
    .SLOTS      (SLOTS),
    .STEP_WIDTH (2),
    .LOW_WIDTH  (low_widths())
  ) bank (
    .clk        (clk),
    .rst        (rst),
    .step       (increment),
    .read_req   (reg_req && !reg_we && in_range),
    .read_index (reg_addr[4:0]),
    .read_ack   (count_ack),
    .read_data  (count_data)
  );

  // REGISTER ANSWERS
  // Writes and offsets above 0x7C are answered at once with 0, counter reads by the bank.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) answer_zero <= 1'b0;
    else     answer_zero <= reg_req && (reg_we || !in_range);
  end

  assign reg_ack   = answer_zero || count_ack;
  assign reg_rdata = count_data;

endmodule
