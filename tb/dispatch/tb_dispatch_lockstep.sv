// Lockstep comparison of the dispatcher against its flip-flop ring version.
module tb_dispatch_lockstep;
  import nf_pkg::*;
  import nf_conn_pkg::ct_lookup_t, nf_conn_pkg::MATCH_SERVICE, nf_conn_pkg::MATCH_REVERSE;

  logic              clk = 1'b0;
  logic              rst = 1'b1;

  logic              rec_in_valid = 1'b0;
  meta_t             rec_in_meta = '0;
  tcp_sb_t           rec_in_tcp = '0;
  desc_t             rec_in_desc = '0;
  logic              rec_out_ready = 1'b0;
  logic              lookup_ready = 1'b0;
  logic [3:0]        lookup_tag = '0;
  logic              table_ready = 1'b0;
  logic              table_reset = 1'b0;
  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [REG_AW-1:0] reg_addr = '0;
  logic [31:0]       reg_wdata = '0;

  // OUTPUTS OF BOTH MODULES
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

  outputs_t ring_out, ram_out;

  nf_dispatcher_ring ring (
    .clk, .rst,
    .rec_in_valid, .rec_in_ready(ring_out.rec_in_ready), .rec_in_meta, .rec_in_tcp, .rec_in_desc,
    .rec_out_valid(ring_out.rec_out_valid), .rec_out_ready, .rec_out_meta(ring_out.rec_out_meta),
    .rec_out_tcp(ring_out.rec_out_tcp), .rec_out_desc(ring_out.rec_out_desc),
    .lookup_valid(ring_out.lookup_valid), .lookup_ready, .lookup(ring_out.lookup),
    .lookup_server(ring_out.lookup_server), .lookup_tag, .table_ready, .table_reset,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(ring_out.reg_ack), .reg_rdata(ring_out.reg_rdata)
  );

  nf_dispatcher dut (
    .clk, .rst,
    .rec_in_valid, .rec_in_ready(ram_out.rec_in_ready), .rec_in_meta, .rec_in_tcp, .rec_in_desc,
    .rec_out_valid(ram_out.rec_out_valid), .rec_out_ready, .rec_out_meta(ram_out.rec_out_meta),
    .rec_out_tcp(ram_out.rec_out_tcp), .rec_out_desc(ram_out.rec_out_desc),
    .lookup_valid(ram_out.lookup_valid), .lookup_ready, .lookup(ram_out.lookup),
    .lookup_server(ram_out.lookup_server), .lookup_tag, .table_ready, .table_reset,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack(ram_out.reg_ack), .reg_rdata(ram_out.reg_rdata)
  );

  always #5 clk = ~clk;

  // ENDPOINT POOLS
  // Records and table writes draw from four addresses and four ports, so that searches hit.
  logic [31:0] pool_address [4] = '{32'h0A00_0001, 32'h0A00_0002, 32'hC0A8_0101, 32'hC0A8_0102};
  logic [15:0] pool_port [4]    = '{16'd80, 16'd443, 16'd53, 16'd8080};

  function automatic logic [31:0] pick_address();
    return ($urandom_range(9) < 8) ? pool_address[$urandom_range(3)] : $urandom();
  endfunction

  function automatic logic [15:0] pick_port();
    return ($urandom_range(9) < 8) ? pool_port[$urandom_range(3)] : 16'($urandom());
  endfunction

  // REGISTER REQUESTS
  // Word addresses inside the slice window: SERVICE at 0xC400 + 4s, SERVER at 0xC800 + 4k.
  // Class writes favour the TCP and UDP entries, which are the ones that open lookups.
  int unsigned snoops, early_snoops, class_writes;

  task automatic register_request(input bit early);
    int unsigned kind;
    logic [1:0]  word;
    kind = early ? $urandom_range(69) : $urandom_range(99);
    word = early ? 2'($urandom_range(1)) : 2'($urandom_range(3));
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_wdata = $urandom();
    if (kind < 70) begin
      if (kind < 35) reg_addr = 22'h00C400 | 22'(($urandom_range(15) << 2) | word);
      else           reg_addr = 22'h00C800 | 22'(($urandom_range(63) << 2) | word);
      if (word == 2'd0) reg_wdata = pick_address();
      if (word == 2'd1) reg_wdata = {($urandom_range(9) < 8), 6'($urandom()), 1'($urandom()),
                                     7'($urandom()), 1'($urandom()), pick_port()};
      if (word[1] == 1'b0) snoops++;
      if (early && word[1] == 1'b0) early_snoops++;
    end else if (kind < 90) begin
      reg_addr  = ($urandom_range(9) < 8) ? 22'({2'($urandom()), 4'd0, 1'($urandom())}) : 22'($urandom_range(127));
      reg_wdata = {23'($urandom()), ($urandom_range(9) < 7), 1'($urandom()), 3'($urandom_range(7)),
                   4'($urandom())};
      class_writes++;
    end else if (kind < 95) begin
      reg_addr = 22'($urandom_range(255));
      reg_we   = 1'($urandom());
    end else begin
      reg_addr = 22'($urandom());
      reg_we   = 1'($urandom());
    end
  endtask

  // RECORDS
  function automatic meta_t new_meta();
    meta_t meta;
    logic [4:0] code;
    meta = meta_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                    $urandom(), $urandom()});
    code = ($urandom_range(9) < 7) ? 5'($urandom_range(1)) : 5'($urandom_range(15));
    meta.frame_class = {1'($urandom()), code};
    meta.proto       = code == CLS_TCP ? 8'd6 : code == CLS_UDP ? 8'd17 :
                       ($urandom_range(3) == 0) ? 8'($urandom()) : 8'd17;
    meta.src_ip      = pick_address();
    meta.dst_ip      = pick_address();
    meta.src_port    = pick_port();
    meta.dst_port    = pick_port();
    if ($urandom_range(9) != 0) meta.drop_reason = DROP_NONE;
    return meta;
  endfunction

  // STIMULUS
  // Inputs change on the falling edge. Half of the resets are followed by a snooped write
  // inside the first eight cycles, the first cycle included.
  longint unsigned cycles, limit;
  int unsigned resets, records, lookups, service_keys, direct_keys, reverse_keys;
  int          reset_left, until_reset, until_request, until_record, early_at;
  int          since_release;
  bit          took, table_down;

  always @(posedge clk) took <= rec_in_valid && ring_out.rec_in_ready;

  initial begin
    if (!$value$plusargs("cycles=%d", limit)) limit = 1_000_000;
    reset_left    = 3;
    until_reset   = 2000 + $urandom_range(20000);
    until_request = 0;
    until_record  = 0;
    early_at      = -1;
    since_release = 0;
    table_down    = 1'b0;

    forever begin
      @(negedge clk);
      reg_req = 1'b0;

      // Resets
      if (reset_left > 0) begin
        reset_left--;
        rst = 1'b1;
        if (reset_left == 0) begin
          since_release = 0;
          early_at      = ($urandom_range(1) == 0) ? $urandom_range(7) : -1;
        end
      end else begin
        rst = 1'b0;
        since_release++;
        until_reset--;
        if (until_reset <= 0) begin
          reset_left  = 1 + $urandom_range(3);
          until_reset = 1000 + $urandom_range(20000);
          resets++;
        end
      end

      // Register requests
      until_request--;
      if (!rst && early_at >= 0 && since_release == early_at + 1) begin
        register_request(1'b1);
        until_request = 9 + $urandom_range(16);
      end else if (!rst && until_request <= 0) begin
        register_request(1'b0);
        until_request = ($urandom_range(19) == 0) ? $urandom_range(8) : 9 + $urandom_range(40);
      end

      // Records are held until taken
      if (took) begin
        rec_in_valid = 1'b0;
        until_record = $urandom_range(12);
        records++;
      end
      until_record--;
      if (!rec_in_valid && until_record <= 0) begin
        rec_in_valid = 1'b1;
        rec_in_meta  = new_meta();
        rec_in_tcp   = tcp_sb_t'(112'({$urandom(), $urandom(), $urandom(), $urandom()}));
        rec_in_desc  = desc_t'(48'({$urandom(), $urandom()}));
      end

      // Far side
      rec_out_ready = $urandom_range(9) < 7;
      lookup_ready  = $urandom_range(9) < 6;
      lookup_tag    = 4'($urandom());
      if ($urandom_range(4999) == 0) table_down = !table_down;
      if (table_down && $urandom_range(299) == 0) table_down = 1'b0;
      table_ready   = !table_down;
      table_reset   = $urandom_range(1999) == 0;
    end
  end

  // COMPARISON
  // Every output is compared in every cycle, and so are the heads unless +heads=0.
  bit check_heads;
  initial if (!$value$plusargs("heads=%d", check_heads)) check_heads = 1'b1;

  // A head of the memory version is the entry at phase, with each word that was not written
  // since reset read as zero, and zero as a whole until every entry has been cleared.
  `include "dispatch_entry.svh"

  endpoint_t server_head [8];
  endpoint_t service_head [2];

  always_comb begin
    for (int r = 0; r < 8; r++)
      server_head[r] = entry_of(dut.filled, dut.server_address[r], dut.server_control[r]);
    for (int r = 0; r < 2; r++)
      service_head[r] = entry_of(dut.filled, dut.service_address[r], dut.service_control[r]);
  end

  always @(posedge clk) begin
    cycles++;
    if (ring_out !== ram_out) begin
      $display("FAIL: outputs differ in cycle %0d (rst %b)", cycles, rst);
      if (ring_out.rec_in_ready  !== ram_out.rec_in_ready)  $display("  rec_in_ready %b %b", ring_out.rec_in_ready, ram_out.rec_in_ready);
      if (ring_out.rec_out_valid !== ram_out.rec_out_valid) $display("  rec_out_valid %b %b", ring_out.rec_out_valid, ram_out.rec_out_valid);
      if (ring_out.rec_out_meta  !== ram_out.rec_out_meta)  $display("  rec_out_meta %h %h", ring_out.rec_out_meta, ram_out.rec_out_meta);
      if (ring_out.rec_out_tcp   !== ram_out.rec_out_tcp)   $display("  rec_out_tcp differs");
      if (ring_out.rec_out_desc  !== ram_out.rec_out_desc)  $display("  rec_out_desc %h %h", ring_out.rec_out_desc, ram_out.rec_out_desc);
      if (ring_out.lookup_valid  !== ram_out.lookup_valid)  $display("  lookup_valid %b %b", ring_out.lookup_valid, ram_out.lookup_valid);
      if (ring_out.lookup        !== ram_out.lookup)        $display("  lookup %h %h", ring_out.lookup, ram_out.lookup);
      if (ring_out.lookup_server !== ram_out.lookup_server) $display("  lookup_server %0d %0d", ring_out.lookup_server, ram_out.lookup_server);
      if (ring_out.reg_ack       !== ram_out.reg_ack)       $display("  reg_ack %b %b", ring_out.reg_ack, ram_out.reg_ack);
      if (ring_out.reg_rdata     !== ram_out.reg_rdata)     $display("  reg_rdata %h %h", ring_out.reg_rdata, ram_out.reg_rdata);
      $fatal(1, "lockstep mismatch");
    end

    for (int r = 0; r < 8; r++)
      if (check_heads && ring.server_ring[r][0] !== server_head[r]) begin
        $display("FAIL: server head %0d differs in cycle %0d: %h %h", r, cycles,
                 ring.server_ring[r][0], server_head[r]);
        $fatal(1, "lockstep mismatch");
      end
    for (int r = 0; r < 2; r++)
      if (check_heads && ring.service_ring[r][0] !== service_head[r]) begin
        $display("FAIL: service head %0d differs in cycle %0d: %h %h", r, cycles,
                 ring.service_ring[r][0], service_head[r]);
        $fatal(1, "lockstep mismatch");
      end

    // Coverage of the keys that need a table hit
    if (ring_out.lookup_valid && lookup_ready) begin
      lookups++;
      if (ring_out.lookup.mode == MATCH_SERVICE) service_keys++;
      if (ring_out.lookup.mode == MATCH_REVERSE) reverse_keys++;
      if (ring_out.lookup.key.kind == KIND_DIRECT && ring_out.lookup.mode != MATCH_REVERSE) direct_keys++;
    end

    if (cycles == limit) begin
      $display("cycles %0d, resets %0d, records %0d, lookups %0d (service %0d, direct %0d, reverse %0d)",
               cycles, resets, records, lookups, service_keys, direct_keys, reverse_keys);
      $display("snooped writes %0d (%0d in the first eight cycles after a reset), class writes %0d",
               snoops, early_snoops, class_writes);
      if (resets < 10 || early_snoops < 5 || service_keys == 0 || direct_keys == 0 ||
          reverse_keys == 0 || records < 1000) begin
        $display("FAIL: the run did not reach every case");
        $fatal(1, "coverage");
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
