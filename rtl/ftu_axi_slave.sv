module ftu_axi_slave
  import ftu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic [255:0] staging,
  output logic         commit_request,
  output logic [1:0]   commit_table,
  output logic [5:0]   commit_feature,
  output logic [2:0]   commit_group,
  input  logic         commit_done,
  input  logic         commit_busy,
  input  logic         core_in_reset
);

  localparam logic [1:0] REGION_REGISTERS = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h4654_5501;
  localparam logic [11:0] ID_WORD = 12'd0;
  localparam logic [11:0] STATUS_WORD = 12'd1;
  localparam logic [11:0] COMMITS_WORD = 12'd2;

  // write address and data, taken together
  logic        write_pending;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_busy;
  logic        write_accept;

  // A write waits until the core has finished every commit, including one
  // whose request an AXI reset withdrew, so that no new request can be
  // answered by the completion of an old one.
  assign write_busy = write_pending || s_axi_bvalid || commit_request || commit_busy;
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_awready <= 1'b0;
    end else begin
      s_axi_awready <= !s_axi_awready && s_axi_awvalid && s_axi_wvalid && !write_busy;
    end
  end

  assign s_axi_wready = s_axi_awready;

  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_address <= s_axi_awaddr;
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // write decode
  logic [1:0] write_region;
  logic [2:0] write_group;
  logic [5:0] write_feature;
  logic [2:0] write_word;
  logic       write_to_table;
  logic       write_commits;

  assign write_region = write_address[15:14];
  assign write_group = write_address[13:11];
  assign write_feature = write_address[10:5];
  assign write_word = write_address[4:2];
  assign write_to_table = write_region != REGION_REGISTERS && (write_region == TABLE_BOUNDARY || write_group == 3'd0);
  assign write_commits = write_to_table && write_word == 3'd7;

  // The word that commits is written into the staging register on the same
  // edge as the request, and the row is then held until the response.
  // Byte lanes are decoded at fixed positions. Yosys writes a part-select
  // with a variable base back out at a negative offset, which Verilator
  // takes as offset 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= '0;
    end else if (write_pending && write_to_table) begin
      for (int w = 0; w < 8; w++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_word == 3'(w) && write_strobe[b]) begin
            staging[32*w + 8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  // commit request and write response
  logic        commit_complete;
  logic        commit_counted;
  logic        write_error;
  logic [15:0] commits_low;
  logic [15:0] commits_high;

  assign commit_complete = commit_request && commit_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      commit_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      commit_counted <= 1'b0;
      commits_low <= '0;
      commits_high <= '0;
    end else begin
      if (write_accept) begin
        write_pending <= 1'b1;
      end else if (write_pending) begin
        write_pending <= 1'b0;
      end

      if (write_pending && write_commits) begin
        commit_request <= 1'b1;
      end else if (commit_complete) begin
        commit_request <= 1'b0;
      end

      if (write_pending && !write_commits) begin
        s_axi_bvalid <= 1'b1;
        write_error <= !write_to_table;
      end else if (commit_complete) begin
        s_axi_bvalid <= 1'b1;
        write_error <= 1'b0;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      // The count follows a cycle after the response, before any read that
      // waits for the response, so commit_done from the core reaches one flop.
      commit_counted <= commit_complete;
      if (commit_counted) begin
        commits_low <= commits_low + 16'd1;
        if (commits_low == 16'hFFFF) begin
          commits_high <= commits_high + 16'd1;
        end
      end
    end
  end

  // OKAY or SLVERR, so the low bit is always 0
  assign s_axi_bresp = {write_error, 1'b0};

  always_ff @(posedge clk) begin
    if (write_pending && write_commits) begin
      commit_table <= write_region;
      commit_feature <= write_feature;
      commit_group <= write_region == TABLE_BOUNDARY ? write_group : 3'd0;
    end
  end

  // read address
  logic        read_pending;
  logic [15:0] read_address;
  logic        read_accept;

  assign read_accept = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_arready <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      s_axi_arready <= !s_axi_arready && s_axi_arvalid && !read_pending && !s_axi_rvalid;
      read_pending <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_address <= s_axi_araddr;
    end
  end

  // read decode: registers only, tables are write-only
  logic [11:0] read_word;
  logic        read_registers;

  assign read_word = read_address[13:2];
  assign read_registers = read_address[15:14] == REGION_REGISTERS;

  logic read_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else if (read_pending) begin
      s_axi_rvalid <= 1'b1;
      if (read_registers && read_word == ID_WORD) begin
        read_error <= 1'b0;
        s_axi_rdata <= ID_VALUE;
      end else if (read_registers && read_word == STATUS_WORD) begin
        read_error <= 1'b0;
        s_axi_rdata <= {30'd0, core_in_reset, commit_request};
      end else if (read_registers && read_word == COMMITS_WORD) begin
        read_error <= 1'b0;
        s_axi_rdata <= {commits_high, commits_low};
      end else begin
        read_error <= 1'b1;
        s_axi_rdata <= '0;
      end
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_rresp = {read_error, 1'b0};

endmodule
