// AXI4-Lite register port
module cib_axil_slave (
  input  logic        lite_clk,
  input  logic        lite_reset,
  input  logic        lite_block,
  input  logic        clk_block,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        lite_phase,
  output logic        request_valid,
  output logic        request_write,
  output logic [5:0]  request_word,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic [31:0] read_data
);

  logic write_ready;
  logic read_ready;
  logic response_wait;
  logic write_presented;
  logic write_handshake;
  logic read_handshake;
  logic idle_next;
  logic open_next;

  // Decode handshakes
  assign write_presented = s_axil_awvalid && s_axil_wvalid;
  assign write_handshake = write_ready && write_presented;
  assign read_handshake = read_ready && s_axil_arvalid;

  // Find a free slot for the next cycle
  // The port takes a new transfer in the cycle after a response handshake, so a response leaving on this edge counts as free.
  assign idle_next = !write_ready
                  && !read_ready
                  && !request_valid
                  && !response_wait
                  && (!s_axil_bvalid || s_axil_bready)
                  && (!s_axil_rvalid || s_axil_rready);
  assign open_next = idle_next && !lite_block && !clk_block;

  // Step the transfer
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      lite_phase <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request_valid <= 1'b0;
      response_wait <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      lite_phase <= !lite_phase;
      write_ready <= open_next && write_presented;
      read_ready <= open_next && !write_presented && s_axil_arvalid;
      request_valid <= write_handshake || read_handshake;
      response_wait <= request_valid;
      if (response_wait && request_write) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (response_wait && !request_write) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Capture the request
  always_ff @(posedge lite_clk) begin
    if (write_handshake) begin
      request_write <= 1'b1;
      request_word <= s_axil_awaddr[7:2];
      request_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end else if (read_handshake) begin
      request_write <= 1'b0;
      request_word <= s_axil_araddr[7:2];
    end
  end

  // Return read data
  // The register block holds read_data from the clk edge that took the read, one lite_clk cycle before this capture.
  always_ff @(posedge lite_clk) begin
    if (response_wait && !request_write) begin
      s_axil_rdata <= read_data;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

endmodule
