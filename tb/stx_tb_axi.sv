// ============================================================================
// stx_tb_axi.sv  AXI4-Lite master and protocol checks
// ============================================================================

module stx_tb_axi (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        judge,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [15:0] s_axi_awaddr,
  output logic [2:0]  s_axi_awprot,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [15:0] s_axi_araddr,
  output logic [2:0]  s_axi_arprot,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  localparam int TIMEOUT = 4000;

  // ==========================================================================
  // Handshakes seen at the last axi_clk edge
  // ==========================================================================

  logic        aw_fire = 0, w_fire = 0, ar_fire = 0, b_fire = 0, r_fire = 0;
  logic [1:0]  b_resp_seen = 0, r_resp_seen = 0;
  logic [31:0] r_data_seen = 0;

  int unsigned aw_count = 0, w_count = 0, ar_count = 0, b_count = 0, r_count = 0;
  int unsigned aborts = 0;
  int unsigned errors = 0;
  int unsigned edges = 0;
  int unsigned core_reset_edges = 0;

  logic        b_held = 0, r_held = 0;
  logic [1:0]  b_held_resp = 0, r_held_resp = 0;
  logic [31:0] r_held_data = 0;

  logic        random_ready = 1;

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr  = 0;
    s_axi_awprot  = 0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = 0;
    s_axi_wstrb   = 0;
    s_axi_bready  = 0;
    s_axi_arvalid = 0;
    s_axi_araddr  = 0;
    s_axi_arprot  = 0;
    s_axi_rready  = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t axi: %s", $time, message);
  endfunction

  always @(posedge axi_clk) begin
    edges++;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire  = s_axi_wvalid && s_axi_wready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    b_fire  = s_axi_bvalid && s_axi_bready;
    r_fire  = s_axi_rvalid && s_axi_rready;
    b_resp_seen = s_axi_bresp;
    r_resp_seen = s_axi_rresp;
    r_data_seen = s_axi_rdata;

    if (judge) begin
      if (!axi_rst_n) begin
        if (s_axi_bvalid || s_axi_rvalid)
          fail("response valid during the AXI reset");
        aw_count = 0;
        w_count  = 0;
        ar_count = 0;
        b_count  = 0;
        r_count  = 0;
        b_held   = 0;
        r_held   = 0;
      end else begin
        // The readies fall at the second axi_clk edge of a core reset, and
        // this edge sees the values that edge left.
        if (core_reset_edges >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready))
          fail("a ready is high during the core reset");

        // responses stay put until taken
        if (b_held && (!s_axi_bvalid || s_axi_bresp != b_held_resp))
          fail("write response changed before it was taken");
        if (r_held && (!s_axi_rvalid || s_axi_rresp != r_held_resp || s_axi_rdata != r_held_data))
          fail("read response changed before it was taken");
        b_held      = s_axi_bvalid && !s_axi_bready;
        b_held_resp = s_axi_bresp;
        r_held      = s_axi_rvalid && !s_axi_rready;
        r_held_resp = s_axi_rresp;
        r_held_data = s_axi_rdata;

        if (aw_fire) aw_count++;
        if (w_fire)  w_count++;
        if (ar_fire) ar_count++;

        // one response for every request
        if (b_fire) begin
          if (b_count >= aw_count || b_count >= w_count)
            fail("write response without a write request");
          b_count++;
        end
        if (r_fire) begin
          if (r_count >= ar_count)
            fail("read response without a read request");
          r_count++;
        end
      end
    end
  end

  // Valids fall with the reset, as the AXI protocol asks of a master.
  always @(negedge axi_rst_n) begin
    aborts++;
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_arvalid = 0;
    s_axi_bready  = 0;
    s_axi_rready  = 0;
  end

  function automatic bit idle();
    return aw_count == b_count && w_count == b_count && ar_count == r_count;
  endfunction

  // ==========================================================================
  // Drive points
  // ==========================================================================

  // Inputs change a quarter axi_clk period after its rising edge, which is a
  // falling clk edge, so neither domain samples them as they move.
  task automatic sync();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  function automatic logic ready_now();
    return random_ready ? 1'($urandom_range(0, 2) != 0) : 1'b1;
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  // Each task starts at a drive point and ends at one. `ok` is 0 when an AXI
  // reset or the timeout cut the transfer. A transfer passes the reset count
  // taken at its start to every channel, so a reset in the step between two
  // channels is not missed.

  task automatic address_write(input logic [15:0] addr, output bit ok,
                               input int unsigned start = aborts);
    int waited = 0;
    s_axi_awvalid = 1;
    s_axi_awaddr  = addr;
    s_axi_awprot  = 3'($urandom_range(0, 7));
    do begin
      sync();
      waited++;
    end while (!aw_fire && aborts == start && waited < TIMEOUT);
    s_axi_awvalid = 0;
    ok = aw_fire && aborts == start;
    if (waited >= TIMEOUT) fail($sformatf("AW to %h not taken", addr));
  endtask

  task automatic data_write(input logic [31:0] data, input logic [3:0] strb, output bit ok,
                            input int unsigned start = aborts);
    int waited = 0;
    s_axi_wvalid = 1;
    s_axi_wdata  = data;
    s_axi_wstrb  = strb;
    do begin
      sync();
      waited++;
    end while (!w_fire && aborts == start && waited < TIMEOUT);
    s_axi_wvalid = 0;
    ok = w_fire && aborts == start;
    if (waited >= TIMEOUT) fail("W not taken");
  endtask

  task automatic write_response(output logic [1:0] resp, output bit ok,
                                input int unsigned start = aborts);
    int waited = 0;
    s_axi_bready = ready_now();
    do begin
      sync();
      waited++;
      if (!b_fire) s_axi_bready = ready_now();
    end while (!b_fire && aborts == start && waited < TIMEOUT);
    s_axi_bready = 0;
    resp = b_resp_seen;
    ok = b_fire && aborts == start;
    if (waited >= TIMEOUT) fail("no write response");
  endtask

  task automatic address_read(input logic [15:0] addr, output bit ok,
                              input int unsigned start = aborts);
    int waited = 0;
    s_axi_arvalid = 1;
    s_axi_araddr  = addr;
    s_axi_arprot  = 3'($urandom_range(0, 7));
    do begin
      sync();
      waited++;
    end while (!ar_fire && aborts == start && waited < TIMEOUT);
    s_axi_arvalid = 0;
    ok = ar_fire && aborts == start;
    if (waited >= TIMEOUT) fail($sformatf("AR to %h not taken", addr));
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] resp,
                               output bit ok, input int unsigned start = aborts);
    int waited = 0;
    s_axi_rready = ready_now();
    do begin
      sync();
      waited++;
      if (!r_fire) s_axi_rready = ready_now();
    end while (!r_fire && aborts == start && waited < TIMEOUT);
    s_axi_rready = 0;
    data = r_data_seen;
    resp = r_resp_seen;
    ok = r_fire && aborts == start;
    if (waited >= TIMEOUT) fail("no read response");
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================

  task automatic write(input logic [15:0] addr, input logic [31:0] data,
                       input logic [3:0] strb, output logic [1:0] resp, output bit ok);
    bit address_ok, data_ok, response_ok;
    int unsigned start = aborts;
    fork
      address_write(addr, address_ok, start);
      data_write(data, strb, data_ok, start);
    join
    resp = 2'bxx;
    ok = 0;
    if (address_ok && data_ok) begin
      write_response(resp, response_ok, start);
      ok = response_ok;
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data,
                      output logic [1:0] resp, output bit ok);
    bit address_ok, response_ok;
    int unsigned start = aborts;
    address_read(addr, address_ok, start);
    data = 'x;
    resp = 2'bxx;
    ok = 0;
    if (address_ok) begin
      read_response(data, resp, response_ok, start);
      ok = response_ok;
    end
  endtask

endmodule
