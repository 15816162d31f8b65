// Connection lookup unit of one slice: core-side port, engine and SRAM controller.
module nf_conn_unit
  import nf_pkg::*;
  import nf_conn_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 sram_clk,
  input  logic                 sram_rst,
  input  logic                 sram_hold,        // core side, an SRAM-domain reset is requested

  input  logic                 lookup_valid,
  output logic                 lookup_ready,
  input  ct_lookup_t           lookup,
  output logic [3:0]           lookup_tag,

  output logic                 resp_valid,
  input  logic                 resp_ready,
  output ct_resp_t             resp,
  input  logic                 close_valid,
  output logic                 close_ready,
  input  ct_close_t            close,
  output logic                 table_reset,
  output logic                 table_ready,

  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [13:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output ct_stat_t             stat_inc,

  inout  wire  [71:0]          sram_dq,
  output logic [CT_ADDR_W-1:0] sram_addr,
  output logic                 sram_ce_n,
  output logic                 sram_we_n,
  output logic                 sram_adv_ld_n,
  output logic                 sram_oe_n,
  output logic [1:0]           sram_clk_out
);

  // SRAM-SIDE NETS
  logic                   engine_rst;
  logic                   engine_lookup_valid, engine_lookup_ready;
  ct_lookup_req_t         engine_lookup;
  logic                   engine_command_valid, engine_command_ready;
  logic [63:0]            engine_command_beat;
  logic                   engine_resp_valid, engine_resp_ready;
  logic [64:0]            engine_resp_beat;
  logic [CT_RECORD_W-1:0] engine_finished;
  ct_status_t             engine_status;
  ct_events_t             engine_events;
  logic                   engine_sweep_enable;

  logic                   access_valid, access_write, access_way;
  logic [CT_BUCKET_W-1:0] access_bucket;
  logic [2:0]             access_word;
  logic [63:0]            access_data;
  logic                   read_valid, read_single, read_double;
  logic [63:0]            read_data;

  nf_conn_core_if core_if (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .sram_clk             (sram_clk),
    .sram_rst             (sram_rst),
    .sram_hold            (sram_hold),
    .lookup_valid         (lookup_valid),
    .lookup_ready         (lookup_ready),
    .lookup               (lookup),
    .lookup_tag           (lookup_tag),
    .resp_valid           (resp_valid),
    .resp_ready           (resp_ready),
    .resp                 (resp),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close                (close),
    .table_reset          (table_reset),
    .table_ready          (table_ready),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .stat_inc             (stat_inc),
    .engine_rst           (engine_rst),
    .engine_lookup_valid  (engine_lookup_valid),
    .engine_lookup_ready  (engine_lookup_ready),
    .engine_lookup        (engine_lookup),
    .engine_command_valid (engine_command_valid),
    .engine_command_ready (engine_command_ready),
    .engine_command_beat  (engine_command_beat),
    .engine_resp_valid    (engine_resp_valid),
    .engine_resp_ready    (engine_resp_ready),
    .engine_resp_beat     (engine_resp_beat),
    .engine_finished      (engine_finished),
    .engine_status        (engine_status),
    .engine_events        (engine_events),
    .engine_sweep_enable  (engine_sweep_enable)
  );

  nf_conn_engine engine (
    .clk            (sram_clk),
    .rst            (engine_rst),
    .lookup_valid   (engine_lookup_valid),
    .lookup_ready   (engine_lookup_ready),
    .lookup_req     (engine_lookup),
    .command_valid  (engine_command_valid),
    .command_ready  (engine_command_ready),
    .command_beat   (engine_command_beat),
    .resp_valid     (engine_resp_valid),
    .resp_ready     (engine_resp_ready),
    .resp_beat      (engine_resp_beat),
    .finished       (engine_finished),
    .sweep_enable   (engine_sweep_enable),
    .status         (engine_status),
    .events         (engine_events),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_way     (access_way),
    .access_bucket  (access_bucket),
    .access_word    (access_word),
    .access_data    (access_data),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_single    (read_single),
    .read_double    (read_double)
  );

  nf_sram_ctrl sram_ctrl (
    .clk            (sram_clk),
    .rst            (engine_rst),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_way     (access_way),
    .access_bucket  (access_bucket),
    .access_word    (access_word),
    .access_data    (access_data),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_single    (read_single),
    .read_double    (read_double),
    .sram_dq        (sram_dq),
    .sram_addr      (sram_addr),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld_n  (sram_adv_ld_n),
    .sram_oe_n      (sram_oe_n),
    .sram_clk_out   (sram_clk_out)
  );

endmodule
