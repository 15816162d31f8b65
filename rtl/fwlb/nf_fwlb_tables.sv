// Timeouts, service and server tables and the weighted round robin of one slice.
module nf_fwlb_tables
  import nf_fwlb_pkg::TIMEOUTS;
(
  input  logic        clk,
  input  logic        rst,

  // registers of window +0x30000, word offset
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        quiet,             // no record step reads the tables
  output logic        busy,              // host access waiting or running, or clearing after reset

  input  logic        picking,           // a record step names the timeout to pick
  input  logic [2:0]  pick,
  output logic [14:0] picked,            // timeout named in the cycle before
  output logic [63:0] server_enabled,

  // weighted round robin, one step a cycle
  input  logic [3:0]  service,
  input  logic        idle,              // no record taken, the next record's service is known
  input  logic [3:0]  next_service,
  input  logic        step_a,
  input  logic        step_b,
  input  logic        step_c,
  output logic [5:0]  wrr_chosen,        // valid from the cycle after step_c
  output logic        wrr_reload,        // the cursor moves and the count reloads
  output logic        wrr_ok,            // a server is eligible
  output logic [7:0]  wrr_remaining,
  input  logic        wrr_commit,
  input  logic [5:0]  commit_cursor,
  input  logic [7:0]  commit_remaining,

  // server (0 to 63) or service (64 to 79) read for the rewrite
  input  logic [6:0]  read_entry,
  input  logic        read_second,       // cycle after the first read, which takes the MAC address
  output logic [31:0] entry_address,
  output logic [23:0] entry_control,
  output logic [31:0] entry_mac_low,
  output logic [15:0] entry_mac_high
);

  // STORAGE
  // Two block RAMs of 256 words: entry e word w at {e, w}. Table A holds the address and
  // MAC[31:0] of a server, or the address and pool 63..32 of a service. Table B holds the
  // control word and MAC[47:32], or the control word and pool 31..0.
  logic [14:0] timeout [TIMEOUTS];
  logic [31:0] table_a [256];
  logic [31:0] table_b [256];
  logic [15:0] service_udp;
  logic [63:0] server_udp, server_ready;   // ready: enabled with a weight above zero
  logic [5:0]  cursor [16];
  logic [7:0]  remaining [16];

  // HOST ACCESS
  typedef enum logic [2:0] {HOST_IDLE, HOST_WAIT, HOST_READ, HOST_LATE, HOST_DONE} host_t;

  host_t       host;
  logic        host_we;
  logic [13:0] host_addr;
  logic [31:0] host_data;
  logic        clearing;
  logic [7:0]  clear_index;

  logic        is_timeout, is_service, is_server, is_wrr;
  logic [5:0]  index;
  logic [1:0]  word;
  logic [6:0]  entry;
  logic        in_a;
  logic [31:0] write_value;

  assign is_timeout = host_addr[13:3] == '0 && host_addr[2:0] < 3'd5;
  assign is_service = host_addr[13:6] == 8'h10;              // +0x31000 .. +0x310FF
  assign is_server  = host_addr[13:8] == 6'h08;              // +0x32000 .. +0x323FF
  assign is_wrr     = host_addr[13:4] == 10'h0C0;            // +0x33000 .. +0x3303F
  assign index      = is_server ? host_addr[7:2] : {2'b00, host_addr[5:2]};
  assign word       = host_addr[1:0];
  assign entry      = is_server ? {1'b0, index} : {3'b100, index[3:0]};
  assign in_a       = word == 2'd0 || word == 2'd3;

  always_comb begin
    write_value = host_data;
    if (is_service && word == 2'd1) write_value = host_data & 32'h8001_FFFF;
    if (is_server && word == 2'd1)  write_value = host_data & 32'h81FF_FFFF;
    if (is_server && word == 2'd2)  write_value = host_data & 32'h0000_FFFF;
  end

  // A request holds records back from its own cycle on, so it applies before every record
  // that the unit takes from then.
  assign busy = host != HOST_IDLE || clearing || reg_req;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      host        <= HOST_IDLE;
      reg_ack     <= 1'b0;
      clearing    <= 1'b1;
      clear_index <= '0;
      timeout[0]  <= 15'd30;
      timeout[1]  <= 15'd7200;
      timeout[2]  <= 15'd120;
      timeout[3]  <= 15'd10;
      timeout[4]  <= 15'd60;
      service_udp     <= '0;
      server_enabled  <= '0;
      server_udp      <= '0;
      server_ready    <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 8'hFF) clearing <= 1'b0;
      end

      unique case (host)
        HOST_IDLE: if (reg_req) host <= HOST_WAIT;
        HOST_WAIT: begin
          if (quiet && !clearing) begin
            if (host_we) begin
              host    <= HOST_DONE;
              reg_ack <= 1'b1;
              if (is_timeout) timeout[host_addr[2:0]] <= host_data[14:0];
              if (is_service && word == 2'd1) service_udp[index[3:0]] <= host_data[16];
              if (is_server && word == 2'd1) begin
                server_enabled[index]  <= host_data[31];
                server_udp[index]      <= host_data[24];
                server_ready[index]    <= host_data[31] && host_data[23:16] != '0;
              end
            end else begin
              host <= HOST_READ;
            end
          end
        end
        HOST_READ: host <= HOST_LATE;
        HOST_LATE: begin
          host    <= HOST_DONE;
          reg_ack <= 1'b1;
        end
        HOST_DONE: host <= HOST_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (host == HOST_IDLE && reg_req) begin
      host_we   <= reg_we;
      host_addr <= reg_addr;
      host_data <= reg_wdata;
    end
  end

  // BLOCK RAMS
  logic        host_access, table_write, write_a, write_b;
  logic [7:0]  table_address;
  logic [31:0] table_data, read_a, read_b;

  assign host_access = host == HOST_WAIT && quiet && !clearing;
  assign table_write = clearing || (host_access && host_we && (is_service || is_server));
  assign write_a     = table_write && (clearing || in_a);
  assign write_b     = table_write && (clearing || !in_a);
  assign table_data  = clearing ? '0 : write_value;

  always_comb begin
    if (clearing)         table_address = clear_index;
    else if (host_access) table_address = {entry, word[1]};
    else if (idle)        table_address = {3'b100, next_service, 1'b1};
    else                  table_address = {read_entry, read_second};
  end

  always_ff @(posedge clk) begin
    if (write_a) table_a[table_address] <= table_data;
    if (write_b) table_b[table_address] <= table_data;
    read_a <= table_a[table_address];
    read_b <= table_b[table_address];
  end

  logic read_second_late;

  always_ff @(posedge clk) begin
    read_second_late <= read_second;
    if (read_second) begin
      entry_address <= read_a;
      entry_control <= read_b[23:0];
    end
    if (read_second_late) begin
      entry_mac_low  <= read_a;
      entry_mac_high <= read_b[15:0];
    end
  end

  // LUT RAMS
  logic       wrr_write;
  logic [3:0] wrr_index;

  assign wrr_write       = clearing || wrr_commit;
  assign wrr_index       = clearing ? clear_index[3:0] : service;

  always_ff @(posedge clk) begin
    if (wrr_write) begin
      cursor[wrr_index]    <= clearing ? '0 : commit_cursor;
      remaining[wrr_index] <= clearing ? '0 : commit_remaining;
    end
  end

  // HOST READ DATA
  // The block RAM words are registered before the select, because the RAM's clock-to-output
  // takes more than half of the cycle.
  logic [3:0]  wrr_read;
  logic [31:0] host_a, host_b;

  assign wrr_read = step_a ? service : host_addr[3:0];

  // One timeout a cycle is picked, for the record's expiry sums or for a host read, which
  // only runs while no record step picks.
  always_ff @(posedge clk) picked <= timeout[picking ? pick : host_addr[2:0]];

  always_ff @(posedge clk) begin
    host_a <= read_a;
    host_b <= read_b;
    if (host == HOST_LATE) begin
      reg_rdata <= '0;
      if (is_timeout)                  reg_rdata <= {17'd0, picked};
      if (is_service || is_server)     reg_rdata <= in_a ? host_a : host_b;
      if (is_wrr)                      reg_rdata <= {16'd0, remaining[wrr_read], 2'b00, cursor[wrr_read]};
    end
  end

  // ROUND ROBIN
  // Search order is cursor + 1 upwards, wrapping, with the cursor itself last. The search
  // takes three steps: eligibility and the mask above the cursor, the first set bit of each
  // group of eight, then the first group.
  logic [63:0] eligible, above;
  logic [5:0]  current;
  logic [7:0]  count;
  logic [7:0]  upper_any, lower_any;
  logic [2:0]  upper_first [8];
  logic [2:0]  lower_first [8];
  logic        current_ok, reload;
  logic [5:0]  found;
  logic        any;

  always_ff @(posedge clk) begin
    if (step_a) begin
      eligible <= {read_a, read_b} & server_ready &
                  ~(server_udp ^ {64{service_udp[service]}});
      current  <= cursor[wrr_read];
      count    <= remaining[wrr_read];
      above    <= positions_above(cursor[wrr_read]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_b) begin
      for (int g = 0; g < 8; g++) begin
        logic [7:0] upper, lower;
        upper = eligible[8*g +: 8] & above[8*g +: 8];
        lower = eligible[8*g +: 8];
        upper_any[g]   <= upper != '0;
        lower_any[g]   <= lower != '0;
        upper_first[g] <= first_of_eight(upper);
        lower_first[g] <= first_of_eight(lower);
      end
      current_ok <= eligible[current];
    end
  end

  always_ff @(posedge clk) begin
    if (step_c) begin
      logic [2:0] group;
      if (upper_any != '0) begin
        group = first_of_eight(upper_any);
        found <= {group, upper_first[group]};
      end else begin
        group = first_of_eight(lower_any);
        found <= {group, lower_first[group]};
      end
      any    <= lower_any != '0;
      reload <= count == '0 || !current_ok;
    end
  end

  // Bit k is set for k above the cursor. Built from two 3-bit decodes, because a magnitude
  // compare per bit maps onto 64 carry chains.
  function automatic logic [63:0] positions_above(input logic [5:0] position);
    logic [7:0] groups_above, group_at, lanes_above;
    groups_above = 8'(8'hFE << position[5:3]);
    group_at     = 8'(8'h01 << position[5:3]);
    lanes_above  = 8'(8'hFE << position[2:0]);
    for (int g = 0; g < 8; g++)
      positions_above[8*g +: 8] = groups_above[g] ? 8'hFF : group_at[g] ? lanes_above : 8'h00;
  endfunction

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] first;
    first = 3'd0;
    for (int k = 7; k >= 0; k--) if (bits[k]) first = 3'(k);
    return first;
  endfunction

  assign wrr_reload    = reload;
  assign wrr_chosen    = reload ? found : current;
  assign wrr_ok        = !wrr_reload || any;
  assign wrr_remaining = count;

endmodule
