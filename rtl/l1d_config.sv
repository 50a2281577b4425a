// -----------------------------------------------------------------------------
// l1d_config.sv
// Configuration registers, counters, CONFIG and ERROR responses
// -----------------------------------------------------------------------------

module l1d_config (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      local_grant,
  input  logic [1:0]      head_op,
  input  logic [4:0]      head_register,
  input  logic [4:0]      head_data,
  input  logic [3:0][7:0] head_id,

  input  logic [3:0]      bank_hit,
  input  logic [3:0]      bank_miss,
  input  logic [3:0]      prefetch_grant,
  input  logic [3:0]      evict_dropped,

  output logic            inv_all,
  output logic            prefetch_enable,
  output logic [3:0]      threshold,

  output logic [3:0]      resp_valid,
  output logic [3:0][1:0] resp_status,
  output logic [3:0][7:0] resp_id,
  output logic [31:0]     resp_data
);

  localparam logic [1:0]  OP_CONFIG      = 2'd2;
  localparam logic [1:0]  STATUS_CONFIG  = 2'd2;
  localparam logic [1:0]  STATUS_ERROR   = 2'd3;

  localparam logic [2:0]  REG_CTRL       = 3'd0;
  localparam logic [2:0]  REG_INVALIDATE = 3'd1;
  localparam logic [2:0]  REG_HITS       = 3'd2;
  localparam logic [2:0]  REG_MISSES     = 3'd3;
  localparam logic [2:0]  REG_PREFETCHES = 3'd4;
  localparam logic [2:0]  REG_DROPPED    = 3'd5;
  localparam logic [2:0]  REG_IDENT      = 3'd6;

  localparam logic [31:0] IDENT          = 32'h4C31_4430;
  localparam logic [4:0]  CTRL_RESET     = 5'b0010_1;

  // Four stages between the access and the response register give a CONFIG
  // the latency of a bank hit.
  localparam int          DELAY          = 4;

  function automatic logic [2:0] popcount(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // ---------------------------------------------------------------------------
  // Access stage
  // ---------------------------------------------------------------------------

  logic [3:0]      access_valid;
  logic [3:0][7:0] access_id;
  logic            access_error;
  logic            access_write;
  logic [2:0]      access_index;
  logic [4:0]      access_data;

  // CTRL is held as {threshold, enable}.
  logic [4:0]      ctrl;
  logic [4:0]      ctrl_next;

  always_ff @(posedge clk) begin
    access_id    <= head_id;
    access_error <= (head_op != OP_CONFIG) || (head_register[3:0] > 4'd6);
    access_write <= head_register[4];
    access_index <= head_register[2:0];
    access_data  <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 4'd0;
      inv_all      <= 1'b0;
      ctrl         <= CTRL_RESET;
    end else begin
      access_valid <= local_grant;
      inv_all      <= local_grant[0] && (head_op == OP_CONFIG)
                      && (head_register == {1'b1, 1'b0, REG_INVALIDATE}) && head_data[0];
      ctrl         <= ctrl_next;
    end
  end

  always_comb begin
    ctrl_next = ctrl;
    if (access_valid[0] && !access_error && access_write && (access_index == REG_CTRL)) begin
      ctrl_next = access_data;
    end
  end

  assign prefetch_enable = ctrl[0];
  assign threshold       = ctrl[4:1];

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  // Counters are read when the response is built. CTRL is captured after the
  // access instead, so that a later write cannot show in this response.
  logic [DELAY:1][3:0]      stage_valid;
  logic [DELAY:1][3:0][7:0] stage_id;
  logic [DELAY:1]           stage_error;
  logic [DELAY:1][2:0]      stage_index;
  logic [DELAY:1][4:0]      stage_ctrl;

  always_ff @(posedge clk) begin
    stage_id[1]    <= access_id;
    stage_error[1] <= access_error;
    stage_index[1] <= access_index;
    stage_ctrl[1]  <= ctrl_next;
    for (int stage = 2; stage <= DELAY; stage++) begin
      stage_id[stage]    <= stage_id[stage-1];
      stage_error[stage] <= stage_error[stage-1];
      stage_index[stage] <= stage_index[stage-1];
      stage_ctrl[stage]  <= stage_ctrl[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= access_valid;
      for (int stage = 2; stage <= DELAY; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // HITS, MISSES, PREFETCHES and DROPPED in that order. Each is kept as two
  // 16-bit halves with the carry between them registered, to halve the adder
  // at SS. The pending carry is added when the counter is read.
  logic [3:0][3:0]  count_event;
  logic [3:0][15:0] count_low;
  logic [3:0]       count_carry;
  logic [3:0][15:0] count_high;
  logic [3:0][16:0] low_sum;

  always_comb begin
    for (int counter = 0; counter < 4; counter++) begin
      low_sum[counter] = {1'b0, count_low[counter]} + 17'(popcount(count_event[counter]));
    end
  end

  // Events are registered before the adders to keep the bank pins off the
  // carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      count_low   <= '0;
      count_carry <= 4'd0;
      count_high  <= '0;
    end else begin
      count_event <= {evict_dropped, prefetch_grant, bank_miss, bank_hit};
      for (int counter = 0; counter < 4; counter++) begin
        count_low[counter]   <= low_sum[counter][15:0];
        count_carry[counter] <= low_sum[counter][16];
        count_high[counter]  <= count_high[counter] + 16'(count_carry[counter]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------------------

  logic [1:0]  read_counter;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  assign read_counter  = 2'(stage_index[DELAY] - REG_HITS);
  assign counter_value = {count_high[read_counter] + 16'(count_carry[read_counter]),
                          count_low[read_counter]};

  always_comb begin
    case (stage_index[DELAY])
      REG_CTRL:       read_value = {24'd0, stage_ctrl[DELAY][4:1], 3'd0, stage_ctrl[DELAY][0]};
      REG_HITS,
      REG_MISSES,
      REG_PREFETCHES,
      REG_DROPPED:    read_value = counter_value;
      REG_IDENT:      read_value = IDENT;
      default:        read_value = 32'd0;
    endcase
    if (stage_error[DELAY]) begin
      read_value = 32'd0;
    end
  end

  logic resp_error;

  always_ff @(posedge clk) begin
    resp_id    <= stage_id[DELAY];
    resp_error <= stage_error[DELAY];
    resp_data  <= read_value;
  end

  // Ports 1 to 3 can only be answered with ERROR.
  assign resp_status[0] = resp_error ? STATUS_ERROR : STATUS_CONFIG;
  assign resp_status[1] = STATUS_ERROR;
  assign resp_status[2] = STATUS_ERROR;
  assign resp_status[3] = STATUS_ERROR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 4'd0;
    end else begin
      resp_valid <= stage_valid[DELAY];
    end
  end

endmodule
