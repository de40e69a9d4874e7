//------------------------------------------------------------------------------
// cre_axi_slave.sv
// AXI4-Lite slave, staging registers and core request
//------------------------------------------------------------------------------

module cre_axi_slave (
  input  logic          axi_clk,
  input  logic          s_axi_aresetn,

  // write address
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,

  // write data
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,

  // write response
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,

  // read address
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,

  // read data
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // access to the core domain
  output logic          access_request,
  output logic          access_write,
  output logic [15:0]   access_address,
  output logic [31:0]   access_write_data,
  output logic [223:0]  stage_descriptor,
  output logic [63:0]   stage_window_base,
  output logic [63:0]   stage_window_limit,
  output logic [31:0]   stage_peer_low,
  output logic [31:0]   stage_release_chunk,
  input  logic          access_acknowledge,
  input  logic          access_error,
  input  logic [31:0]   access_read_data,
  input  logic          core_ready
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    KIND_LOCAL,
    KIND_CORE,
    KIND_ERROR
  } kind_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_READ_ACCEPT,
    STATE_CORE,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  //----------------------------------------------------------------------------
  // Address decode
  //----------------------------------------------------------------------------

  function automatic kind_t write_kind(input logic [15:0] address, input logic [3:0] strobe);
    kind_t kind;
    kind = KIND_ERROR;
    if (address[15:6] == 10'h000 && address[5:2] == 4'h8) begin
      kind = KIND_LOCAL;
    end else if (address[15:6] == 10'h000 && address[5:2] == 4'h9) begin
      kind = KIND_CORE;
    end else if (address[15:8] == 8'h01 && address[4:2] < 3'd4) begin
      kind = KIND_LOCAL;
    end else if (address[15:8] == 8'h01 && address[4:2] == 3'd4) begin
      kind = KIND_CORE;
    end else if (address[15:11] == 5'b00010 && address[4:2] == 3'd7) begin
      kind = KIND_CORE;
    end else if (address[15:11] == 5'b00010) begin
      kind = KIND_LOCAL;
    end else if (address[15:11] == 5'b00100 && address[2]) begin
      kind = KIND_CORE;
    end else if (address[15:11] == 5'b00100) begin
      kind = KIND_LOCAL;
    end
    if (address[1:0] != 2'd0 || strobe != 4'hf) begin
      kind = KIND_ERROR;
    end
    return kind;
  endfunction

  function automatic kind_t read_kind(input logic [15:0] address);
    kind_t kind;
    kind = KIND_ERROR;
    if (address[15:5] == 11'h000 && address[4:2] < 3'd5) begin
      kind = KIND_CORE;
    end else if (address[15:6] == 10'h000 && address[5:2] == 4'h8) begin
      kind = KIND_LOCAL;
    end else if (address[15:8] == 8'h01 && address[4:2] < 3'd5) begin
      kind = KIND_CORE;
    end else if (address[15:11] == 5'b00010 || address[15:11] == 5'b00100) begin
      kind = KIND_CORE;
    end
    if (address[1:0] != 2'd0) begin
      kind = KIND_ERROR;
    end
    return kind;
  endfunction

  kind_t write_request_kind;
  kind_t read_request_kind;
  logic  write_allowed;
  logic  read_allowed;

  assign write_request_kind = write_kind(s_axi_awaddr, s_axi_wstrb);
  assign read_request_kind  = read_kind(s_axi_araddr);

  // No access that reaches the core is taken while the core is in reset.
  assign write_allowed = s_axi_awvalid && s_axi_wvalid && (write_request_kind != KIND_CORE || core_ready);
  assign read_allowed  = s_axi_arvalid && (read_request_kind != KIND_CORE || core_ready);

  //----------------------------------------------------------------------------
  // Protocol
  //----------------------------------------------------------------------------

  state_t     state;
  kind_t      kind;
  logic       core_acknowledged;
  logic       core_finished;
  logic [1:0] core_response;

  assign core_acknowledged = access_request && access_acknowledge;
  assign core_finished     = core_acknowledged || !core_ready;
  assign core_response     = core_acknowledged && !access_error ? RESPONSE_OKAY : RESPONSE_SLVERR;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      state          <= STATE_IDLE;
      s_axi_awready  <= 1'b0;
      s_axi_wready   <= 1'b0;
      s_axi_arready  <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= RESPONSE_OKAY;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= RESPONSE_OKAY;
      s_axi_rdata    <= '0;
      access_request <= 1'b0;
      access_write   <= 1'b0;
      kind           <= KIND_ERROR;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (write_allowed) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            access_write  <= 1'b1;
            kind          <= write_request_kind;
            state         <= STATE_WRITE_ACCEPT;
          end else if (read_allowed) begin
            s_axi_arready <= 1'b1;
            access_write  <= 1'b0;
            kind          <= read_request_kind;
            state         <= STATE_READ_ACCEPT;
          end
        end

        STATE_WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          if (kind == KIND_CORE) begin
            state <= STATE_CORE;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= kind == KIND_ERROR ? RESPONSE_SLVERR : RESPONSE_OKAY;
            state        <= STATE_WRITE_RESPONSE;
          end
        end

        STATE_READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (kind == KIND_CORE) begin
            state <= STATE_CORE;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= kind == KIND_ERROR ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rdata  <= kind == KIND_ERROR ? 32'd0 : stage_release_chunk;
            state        <= STATE_READ_RESPONSE;
          end
        end

        // The request is raised only once the acknowledge of an earlier,
        // abandoned access has fallen. A core that is seen in reset without
        // an acknowledge ends the access with SLVERR.
        STATE_CORE: begin
          if (core_finished) begin
            access_request <= 1'b0;
          end else if (!access_request && !access_acknowledge) begin
            access_request <= 1'b1;
          end
          if (core_finished && access_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= core_response;
            state        <= STATE_WRITE_RESPONSE;
          end else if (core_finished) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= core_response;
            s_axi_rdata  <= core_acknowledged ? access_read_data : 32'd0;
            state        <= STATE_READ_RESPONSE;
          end
        end

        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= STATE_IDLE;
          end
        end

        STATE_READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  //----------------------------------------------------------------------------
  // Access registers
  //----------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (state == STATE_IDLE && write_allowed) begin
      access_address    <= s_axi_awaddr;
      access_write_data <= s_axi_wdata;
    end else if (state == STATE_IDLE && read_allowed) begin
      access_address <= s_axi_araddr;
    end
  end

  //----------------------------------------------------------------------------
  // Staging registers
  //----------------------------------------------------------------------------

  logic stage_write;

  assign stage_write = state == STATE_WRITE_ACCEPT && kind == KIND_LOCAL;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      stage_descriptor    <= '0;
      stage_window_base   <= '0;
      stage_window_limit  <= '0;
      stage_peer_low      <= '0;
      stage_release_chunk <= '0;
    end else if (stage_write) begin
      if (access_address[15:8] == 8'h00) begin
        stage_release_chunk <= access_write_data;
      end
      if (access_address[15:8] == 8'h01) begin
        case (access_address[3:2])
          2'd0:    stage_window_base[31:0]   <= access_write_data;
          2'd1:    stage_window_base[63:32]  <= access_write_data;
          2'd2:    stage_window_limit[31:0]  <= access_write_data;
          default: stage_window_limit[63:32] <= access_write_data;
        endcase
      end
      // Constant selects per word: a variable part-select came out of read_slang with a
      // signed shift that the gate simulator placed at word 0
      for (int word = 0; word < 7; word++) begin
        if (access_address[15:12] == 4'h1 && access_address[4:2] == 3'(word)) begin
          stage_descriptor[word*32 +: 32] <= access_write_data;
        end
      end
      if (access_address[15:12] == 4'h2) begin
        stage_peer_low <= access_write_data;
      end
    end
  end

endmodule
