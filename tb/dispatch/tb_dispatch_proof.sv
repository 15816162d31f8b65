// Induction proof that the dispatcher's memories hold what its flip-flop rings held.
module dispatch_copy_proof
  import nf_pkg::meta_t, nf_pkg::tcp_sb_t, nf_pkg::desc_t, nf_pkg::REG_AW;
  import nf_conn_pkg::ct_lookup_t;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rec_in_valid,
  input  meta_t             rec_in_meta,
  input  tcp_sb_t           rec_in_tcp,
  input  desc_t             rec_in_desc,
  input  logic              rec_out_ready,
  input  logic              lookup_ready,
  input  logic [3:0]        lookup_tag,
  input  logic              table_ready,
  input  logic              table_reset,
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [REG_AW-1:0] reg_addr,
  input  logic [31:0]       reg_wdata
);

  typedef struct packed {
    logic       rec_in_ready;
    logic       rec_out_valid;
    meta_t      rec_out_meta;
    tcp_sb_t    rec_out_tcp;
    desc_t      rec_out_desc;
    logic       lookup_valid;
    ct_lookup_t lookup;
    logic [5:0] lookup_server;
    logic       reg_ack;
    logic [31:0] reg_rdata;
  } outputs_t;

  outputs_t a, b;

  nf_dispatcher_ring ring (.clk, .rst, .rec_in_valid, .rec_in_ready(a.rec_in_ready), .rec_in_meta, .rec_in_tcp,
    .rec_in_desc, .rec_out_valid(a.rec_out_valid), .rec_out_ready, .rec_out_meta(a.rec_out_meta),
    .rec_out_tcp(a.rec_out_tcp), .rec_out_desc(a.rec_out_desc), .lookup_valid(a.lookup_valid), .lookup_ready,
    .lookup(a.lookup), .lookup_server(a.lookup_server), .lookup_tag, .table_ready, .table_reset,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(a.reg_ack), .reg_rdata(a.reg_rdata));
  nf_dispatcher dut (.clk, .rst, .rec_in_valid, .rec_in_ready(b.rec_in_ready), .rec_in_meta, .rec_in_tcp,
    .rec_in_desc, .rec_out_valid(b.rec_out_valid), .rec_out_ready, .rec_out_meta(b.rec_out_meta),
    .rec_out_tcp(b.rec_out_tcp), .rec_out_desc(b.rec_out_desc), .lookup_valid(b.lookup_valid), .lookup_ready,
    .lookup(b.lookup), .lookup_server(b.lookup_server), .lookup_tag, .table_ready, .table_reset,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(b.reg_ack), .reg_rdata(b.reg_rdata));

  // START FROM RESET
  logic started = 1'b0;
  logic compared_valid = 1'b0;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    compared_valid <= started;
  end

  always_comb if (!started) assume (rst);

  // PHASE AND PENDING WRITE
  // The update fields are loaded only with update, so they agree only while it is set.
  always_comb begin
    if (started) begin
      assert (ring.phase == dut.phase);
      assert (ring.update == dut.update);
      if (ring.update) begin
        assert (ring.update_server == dut.update_server);
        assert (ring.update_index == dut.update_index);
        assert (ring.update_control == dut.update_control);
        assert (ring.update_data == dut.update_data);
        // a service write picks its memory by bit 3 of the index alone
        if (!dut.update_server) assert (dut.update_index[5:4] == '0);
      end
    end
  end

  // RING PLACES AGAINST MEMORY ENTRIES
  // Place p of a ring is entry phase + p of its memories, with each word that was not
  // written since reset read as zero, or zero as a whole while that entry has not been
  // cleared since reset. The head registers hold entry phase.
  `include "dispatch_entry.svh"

  for (genvar r = 0; r < 8; r++) begin : server_check
    always_comb if (started) begin
      assert (ring.server_ring[r][0] == entry_of(dut.filled, dut.server_address[r], dut.server_control[r]));
      if (dut.filled) begin
        assert (dut.server_address[r] == dut.server_copy[r].address_words[dut.phase]);
        assert (dut.server_control[r] == dut.server_copy[r].control_words[dut.phase]);
      end
      for (int p = 1; p < 8; p++)
        assert (ring.server_ring[r][p] == entry_of(dut.filled || 4'(dut.phase) + 4'(p) >= 4'd8,
                dut.server_copy[r].address_words[3'(dut.phase + 3'(p))],
                dut.server_copy[r].control_words[3'(dut.phase + 3'(p))]));
    end
  end
  for (genvar r = 0; r < 2; r++) begin : service_check
    always_comb if (started) begin
      assert (ring.service_ring[r][0] == entry_of(dut.filled, dut.service_address[r], dut.service_control[r]));
      if (dut.filled) begin
        assert (dut.service_address[r] == dut.service_copy[r].address_words[dut.phase]);
        assert (dut.service_control[r] == dut.service_copy[r].control_words[dut.phase]);
      end
      for (int p = 1; p < 8; p++)
        assert (ring.service_ring[r][p] == entry_of(dut.filled || 4'(dut.phase) + 4'(p) >= 4'd8,
                dut.service_copy[r].address_words[3'(dut.phase + 3'(p))],
                dut.service_copy[r].control_words[3'(dut.phase + 3'(p))]));
    end
  end

  // The comparator results follow from the heads one cycle later.
  always_comb if (compared_valid) assert (ring.compared == dut.compared);
endmodule
