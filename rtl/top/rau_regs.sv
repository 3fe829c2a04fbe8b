// Register file and drop counters, reached through the four-phase register port.
module rau_regs
  import rau_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 power_rst_n,   // power-up reset, core domain
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [9:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  input  logic [8:0][7:0]      ev_part,       // per source and class, from the writers
  input  logic [8:0][7:0]      ev_top,        // per source and class, judged at the top
  input  logic                 rel_skip,
  input  logic [1:0]           clock_status,
  output logic                 rate_mode,
  output logic [2*N_CTX-1:0]   prio,
  output logic [15:0]          hole_timeout
);

  localparam int N_PRIO  = N_CTX / 16;
  localparam int N_DROP  = 9 * N_CLASS;
  localparam logic [6:0] DROP_LIMIT = 7'(N_DROP);

  logic        request;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  logic        req_sync;
  logic        core_run;
  logic        start;
  logic        stage1;
  logic        stage2;
  logic        op_we;
  logic [9:0]  op_addr;
  logic [31:0] op_wdata;

  logic        hit_drop;
  logic [6:0]  drop_index;
  logic        write_now;

  logic [15:0] skip_count;
  logic [15:0] drop_count [N_DROP];
  logic [31:0] prio_word [N_PRIO];

  logic [8:0][7:0] ev_part_q;
  logic [8:0][7:0] ev_top_q;
  logic            skip_q;

  logic        read_is_drop;
  logic [15:0] drop_select;
  logic [15:0] drop_read;
  logic [31:0] misc_read;

  // REGISTER CLOCK SIDE
  rau_reg_front u_front (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  // HANDSHAKE IN THE CORE
  // The handshake is reset only at power-up. A core reset alone neither
  // repeats nor cuts an access, so reg_ack never pulses without a request.
  rau_sync2 u_req_sync (
    .clk   (core_clk),
    .rst_n (power_rst_n),
    .d     (request),
    .q     (req_sync)
  );

  // No access starts in a core reset. The reset is registered once first,
  // because its assertion is asynchronous and stage1 has no core reset.
  always_ff @(posedge core_clk) begin
    core_run <= core_rst_n;
  end

  assign start = req_sync && !core_ack && !stage1 && !stage2 && core_run;

  // Address and data are held by the master until the acknowledge, so they are
  // stable whenever the synchronized request is seen.
  always_ff @(posedge core_clk) begin
    if (!power_rst_n) begin
      stage1   <= 1'b0;
      stage2   <= 1'b0;
      core_ack <= 1'b0;
      op_we    <= 1'b0;
      op_addr  <= '0;
      op_wdata <= '0;
    end else begin
      stage1 <= start;
      stage2 <= stage1;
      if (start) begin
        op_we    <= access_we;
        op_addr  <= access_addr;
        op_wdata <= access_wdata;
      end
      if (stage2) begin
        core_ack <= 1'b1;
      end else if (!req_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  assign write_now  = stage1 && op_we;
  assign hit_drop   = (op_addr[9:7] == 3'b010) && (op_addr[6:0] < DROP_LIMIT);
  assign drop_index = op_addr[6:0];

  // CONTROL REGISTERS
  always_ff @(posedge core_clk) begin
    if (!power_rst_n) begin
      rate_mode <= 1'b0;
    end else if (write_now && op_addr == 10'h001) begin
      rate_mode <= op_wdata[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hole_timeout <= 16'd1024;
    end else if (write_now && op_addr == 10'h003) begin
      hole_timeout <= op_wdata[15:0];
    end
  end

  for (genvar k = 0; k < N_PRIO; k++) begin : g_prio
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        prio_word[k] <= '0;
      end else if (write_now && op_addr == 10'h010 + 10'(k)) begin
        prio_word[k] <= op_wdata;
      end
    end

    assign prio[32*k+31:32*k] = prio_word[k];
  end

  // EVENT COUNTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_part_q <= '0;
      ev_top_q  <= '0;
      skip_q    <= 1'b0;
    end else begin
      ev_part_q <= ev_part;
      ev_top_q  <= ev_top;
      skip_q    <= rel_skip;
    end
  end

  rau_reg_count u_skip (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .clear (write_now && op_addr == 10'h004),
    .inc_a (skip_q),
    .inc_b (1'b0),
    .count (skip_count)
  );

  for (genvar s = 0; s < 9; s++) begin : g_source
    for (genvar c = 0; c < N_CLASS; c++) begin : g_class
      rau_reg_count u_drop (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (write_now && hit_drop && drop_index == 7'(N_CLASS * s + c)),
        .inc_a (ev_part_q[s][c]),
        .inc_b (ev_top_q[s][c]),
        .count (drop_count[N_CLASS * s + c])
      );
    end
  end

  // READ PATH
  always_comb begin
    drop_select = '0;
    for (int i = 0; i < N_DROP; i++) begin
      drop_select = drop_select | (drop_count[i] & {16{hit_drop && drop_index == 7'(i)}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_is_drop <= 1'b0;
      drop_read    <= '0;
      misc_read    <= '0;
    end else if (stage1) begin
      read_is_drop <= hit_drop && !op_we;
      drop_read    <= drop_select;
      misc_read    <= '0;
      if (!op_we) begin
        if (op_addr == 10'h000) begin
          misc_read <= {16'h5241, 8'(N_PORT), 8'(N_CTX)};
        end
        if (op_addr == 10'h001) begin
          misc_read <= {31'd0, rate_mode};
        end
        if (op_addr == 10'h002) begin
          misc_read <= {30'd0, clock_status};
        end
        if (op_addr == 10'h003) begin
          misc_read <= {16'd0, hole_timeout};
        end
        if (op_addr == 10'h004) begin
          misc_read <= {16'd0, skip_count};
        end
        for (int k = 0; k < N_PRIO; k++) begin
          if (op_addr == 10'h010 + 10'(k)) begin
            misc_read <= prio_word[k];
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_rdata <= '0;
    end else if (stage2) begin
      core_rdata <= read_is_drop ? {16'd0, drop_read} : misc_read;
    end
  end

endmodule
