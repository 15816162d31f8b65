// Parser, dispatcher and path tables with flat ports for parse_tb.cpp.
module tb_parse
  import nf_pkg::*;
  import nf_conn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         rx_valid,
  input  logic         rx_ready,
  input  logic [63:0]  rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [2:0]   rx_bytes,
  input  logic [3:0]   rx_status,
  output logic         parse_valid,
  output logic [255:0] parse_meta,
  output logic [111:0] parse_tcp,
  output logic [10:0]  parse_length,
  output logic [3:0]   parse_status,

  input  logic         rec_in_valid,
  output logic         rec_in_ready,
  input  logic [255:0] rec_in_meta,
  input  logic [111:0] rec_in_tcp,
  input  logic [47:0]  rec_in_desc,
  output logic         rec_out_valid,
  input  logic         rec_out_ready,
  output logic [255:0] rec_out_meta,
  output logic [111:0] rec_out_tcp,
  output logic [47:0]  rec_out_desc,
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [127:0] lookup_key,
  output logic [1:0]   lookup_mode,
  output logic [15:0]  lookup_arrival,
  output logic [5:0]   lookup_server,
  input  logic [3:0]   lookup_tag,
  input  logic         table_ready,
  input  logic         table_reset,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [21:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         disp_ack,
  output logic [31:0]  disp_rdata,
  input  logic         path_req,
  output logic         path_ack,
  output logic [31:0]  path_rdata,
  output logic [191:0] successors
);

  meta_t      pm, rom;
  tcp_sb_t    pt, rot;
  desc_t      rod;
  ct_lookup_t lk;
  logic [2:0] successor [4][NUM_PATHS];

  nf_parser #(.PORT(3'd6)) parser (
    .clk, .rst, .rx_valid, .rx_ready, .rx_data, .rx_sop, .rx_eop, .rx_bytes, .rx_status,
    .parse_valid, .parse_meta(pm), .parse_tcp(pt), .parse_length, .parse_status
  );
  // The parser leaves the fields that a class does not use as it captured them, and the
  // ingress join zeroes them. They are zeroed here by the same rules, so that the results
  // compare whole against the model.
  always_comb begin
    meta_t      meta;
    logic [4:0] code;

    meta = pm;
    code = pm.frame_class[4:0];
    if (parse_length < 11'd12) begin
      meta.dst_mac = '0;
      meta.src_mac = '0;
    end
    if (!pm.frame_class[5]) meta.vlan_id = '0;
    if (code > CLS_FRAGMENT) begin
      meta.src_ip = '0;
      meta.dst_ip = '0;
      meta.proto  = '0;
    end
    if (code != CLS_TCP && code != CLS_UDP) meta.src_port = '0;
    if (code > CLS_ICMP) meta.dst_port = '0;
    parse_meta = meta;
    parse_tcp  = (code == CLS_TCP) ? pt : '0;
  end

  nf_dispatcher #(.SLICE(1)) dispatcher (
    .clk, .rst, .rec_in_valid, .rec_in_ready, .rec_in_meta(meta_t'(rec_in_meta)),
    .rec_in_tcp(tcp_sb_t'(rec_in_tcp)), .rec_in_desc(desc_t'(rec_in_desc)),
    .rec_out_valid, .rec_out_ready, .rec_out_meta(rom), .rec_out_tcp(rot), .rec_out_desc(rod),
    .lookup_valid, .lookup_ready, .lookup(lk), .lookup_server, .lookup_tag, .table_ready, .table_reset,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(disp_ack), .reg_rdata(disp_rdata)
  );
  assign rec_out_meta   = rom;
  assign rec_out_tcp    = rot;
  assign rec_out_desc   = rod;
  assign lookup_key     = lk.key;
  assign lookup_mode    = lk.mode;
  assign lookup_arrival = lk.arrival;

  nf_path_tables paths (
    .clk, .rst, .successor, .reg_req(path_req), .reg_we, .reg_addr, .reg_wdata,
    .reg_ack(path_ack), .reg_rdata(path_rdata)
  );

  always_comb
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < NUM_PATHS; p++) successors[3*(16*s+p) +: 3] = successor[s][p];

endmodule
