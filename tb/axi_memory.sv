// AXI4 write slave for the testbench
module axi_memory (
  input  logic clk,
  input  logic rst_n,

  // behaviour set by the test
  input  int aw_ready_percent,
  input  int w_ready_percent,
  input  int response_delay_min,
  input  int response_delay_max,
  input  int errors_wanted,

  // AXI4 write channels
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [39:0] axi_awaddr,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,
  input  logic [3:0] axi_awid,
  input  logic [3:0] axi_awcache,
  input  logic [2:0] axi_awprot,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0] axi_wstrb,
  input  logic axi_wlast,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  output logic [3:0] axi_bid,

  // one write pulse a cycle, address and data paired
  output logic write_valid,
  output logic [39:0] write_address,
  output logic [63:0] write_data,

  // statistics
  output int outstanding,
  output int outstanding_peak,
  output int writes,
  output int address_first,
  output int data_first,
  output int same_cycle,
  output int rewrites_in_flight,
  output int errors_given,
  output int violations
);

  typedef struct packed {
    logic [39:0] address;
    longint due;
    logic [1:0] response;
  } response_t;

  logic [39:0] address_queue[$];
  logic [63:0] data_queue[$];
  longint address_time[$];
  longint data_time[$];
  response_t response_queue[$];
  int in_flight[logic [39:0]];
  longint cycle;

  logic aw_waiting;
  logic [39:0] aw_held;
  logic w_waiting;
  logic [63:0] w_held;

  assign axi_bid = 4'd0;

  function automatic void violation(string text);
    $error("BENCH FAIL: AXI %s at %0.3f ns", text, $realtime);
    violations++;
  endfunction

  // Draw the ready signals every cycle, in reset too, so that a transfer can happen in the first cycle after it
  always @(posedge clk) begin
    axi_awready <= int'($urandom_range(99)) < aw_ready_percent;
    axi_wready <= int'($urandom_range(99)) < w_ready_percent;
  end

  // Start the outputs idle, because rst_n is low from time zero without an edge and the reset branch acts only at
  // the first clock edge, where the bench already samples them.
  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'b00;
    write_valid = 1'b0;
    write_address = '0;
    write_data = '0;
    aw_waiting = 1'b0;
    aw_held = '0;
    w_waiting = 1'b0;
    w_held = '0;
    outstanding = 0;
  end

  // clear the statistics
  initial begin
    outstanding_peak = 0;
    writes = 0;
    address_first = 0;
    data_first = 0;
    same_cycle = 0;
    rewrites_in_flight = 0;
    errors_given = 0;
    violations = 0;
    cycle = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_queue.delete();
      data_queue.delete();
      address_time.delete();
      data_time.delete();
      response_queue.delete();
      in_flight.delete();
      outstanding <= 0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
      write_valid <= 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end else begin
      int next_outstanding;
      cycle++;
      next_outstanding = outstanding;
      write_valid <= 1'b0;

      // check that an offer is held until it is taken
      if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_held))
        violation($sformatf("awvalid or awaddr changed before awready (held %h)", aw_held));
      if (w_waiting && (!axi_wvalid || axi_wdata != w_held))
        violation($sformatf("wvalid or wdata changed before wready (held %h)", w_held));
      aw_waiting <= axi_awvalid && !axi_awready;
      aw_held <= axi_awaddr;
      w_waiting <= axi_wvalid && !axi_wready;
      w_held <= axi_wdata;

      // check the constant fields
      if (axi_awvalid && (axi_awlen != 8'd0 || axi_awsize != 3'd3 || axi_awburst != 2'd1 || axi_awid != 4'd0 ||
                          axi_awcache != 4'b0011 || axi_awprot != 3'b000))
        violation($sformatf("AW fields len %0d size %0d burst %0d id %0d cache %b prot %b", axi_awlen, axi_awsize,
                            axi_awburst, axi_awid, axi_awcache, axi_awprot));
      if (axi_wvalid && (axi_wstrb != 8'hff || !axi_wlast))
        violation($sformatf("W fields strb %h last %b", axi_wstrb, axi_wlast));

      // take address and data
      if (axi_awvalid && axi_awready) begin
        address_queue.push_back(axi_awaddr);
        address_time.push_back(cycle);
        next_outstanding++;
        if (in_flight.exists(axi_awaddr) && in_flight[axi_awaddr] > 0)
          rewrites_in_flight++;
        if (in_flight.exists(axi_awaddr))
          in_flight[axi_awaddr]++;
        else
          in_flight[axi_awaddr] = 1;
      end
      if (axi_wvalid && axi_wready) begin
        data_queue.push_back(axi_wdata);
        data_time.push_back(cycle);
      end

      // pair address and data in order and schedule the response
      if (address_queue.size() > 0 && data_queue.size() > 0) begin
        response_t response;
        longint taken_address;
        longint taken_data;
        taken_address = address_time.pop_front();
        taken_data = data_time.pop_front();
        if (taken_address < taken_data)
          address_first++;
        else if (taken_data < taken_address)
          data_first++;
        else
          same_cycle++;
        response.address = address_queue.pop_front();
        response.due = cycle + longint'($urandom_range(response_delay_max, response_delay_min));
        response.response = 2'b00;
        if (errors_given < errors_wanted) begin
          response.response = (errors_given % 2 == 0) ? 2'b10 : 2'b11;
          errors_given++;
        end
        response_queue.push_back(response);
        write_valid <= 1'b1;
        write_address <= response.address;
        write_data <= data_queue.pop_front();
        writes++;
      end

      // respond in order
      if (axi_bvalid && axi_bready) begin
        response_t done;
        done = response_queue.pop_front();
        in_flight[done.address]--;
        next_outstanding--;
      end
      if (response_queue.size() > 0 && response_queue[0].due <= cycle + 1 && !(axi_bvalid && !axi_bready)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= response_queue[0].response;
      end else if (!(axi_bvalid && !axi_bready)) begin
        axi_bvalid <= 1'b0;
      end

      if (next_outstanding > 32)
        violation($sformatf("%0d writes outstanding, more than 32", next_outstanding));
      if (next_outstanding > outstanding_peak)
        outstanding_peak = next_outstanding;
      outstanding <= next_outstanding;
    end
  end

endmodule
