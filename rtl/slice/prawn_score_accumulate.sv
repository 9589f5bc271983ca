module prawn_score_accumulate #(
  parameter int SLOTS = 2,
  parameter bit ROWS = 1'b1,
  parameter int ROW_DEPTH = 8
) (
  input clk,
  input rst_n,

  input key_valid,
  input [$clog2(SLOTS)-1:0] key_slot,
  input key_first,
  input key_last,
  input [31:0] key_value,
  input key_invalid,

  input row_push,
  input [31:0] row_value,
  input row_invalid,
  input row_first,
  input row_last,
  input [1:0] row_head,

  output logic done_valid,
  output logic [$clog2(SLOTS)-1:0] done_slot,
  output [31:0] done_sum,
  output done_invalid,
  output [SLOTS*32-1:0] sums,
  output [SLOTS-1:0] sums_invalid,

  output logic row_done,
  output [31:0] row_sum,
  output row_sum_invalid,
  output [1:0] row_sum_head,

  output busy
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(ROW_DEPTH + 1);

  // weight values wait here, since a row gives one a cycle and the loop takes two
  logic row_take;
  logic queue_valid;
  logic [31:0] queue_value;
  logic queue_invalid;
  logic queue_first;
  logic queue_last;
  logic [1:0] queue_head;
  logic row_issued;

  if (ROWS) begin : g_rows
    logic [36:0] entries [ROW_DEPTH];
    logic [$clog2(ROW_DEPTH)-1:0] write_pointer;
    logic [$clog2(ROW_DEPTH)-1:0] read_pointer;
    logic [COUNT_BITS-1:0] queue_count;

    always_ff @(posedge clk) begin
      if (row_push) begin
        entries[write_pointer] <= {row_head, row_last, row_first, row_invalid, row_value};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_count <= '0;
      end else begin
        if (row_push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (row_take) begin
          read_pointer <= read_pointer + 1'b1;
        end
        queue_count <= queue_count + COUNT_BITS'(row_push) - COUNT_BITS'(row_take);
      end
    end

    assign queue_valid = queue_count != '0;
    assign {queue_head, queue_last, queue_first, queue_invalid, queue_value} = entries[read_pointer];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        row_queue_overflow: assert (!row_push || queue_count != COUNT_BITS'(ROW_DEPTH) || row_take);
      end
    end
  end else begin : g_no_rows
    assign queue_valid = 1'b0;
    assign queue_value = '0;
    assign queue_invalid = 1'b0;
    assign queue_first = 1'b0;
    assign queue_last = 1'b0;
    assign queue_head = '0;

    // lanes without weight rows leave the row inputs open
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{row_push, row_value, row_invalid, row_first, row_last, row_head};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // a row add leaves the queue through a register, every second cycle at most
  logic staged_valid;
  logic [31:0] staged_value;
  logic staged_invalid;
  logic staged_first;
  logic staged_last;
  logic [1:0] staged_head;

  assign row_take = queue_valid && !row_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_issued <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      row_issued <= row_take;
      staged_valid <= row_take;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      staged_value <= queue_value;
      staged_invalid <= queue_invalid;
      staged_first <= queue_first;
      staged_last <= queue_last;
      staged_head <= queue_head;
    end
  end

  // keys are never scored while rows are summed
  always_ff @(posedge clk) begin
    if (rst_n) begin
      phases_apart: assert (!(key_valid && staged_valid));
    end
  end

  logic issue_valid;
  logic issue_row;
  logic [SLOT_BITS-1:0] issue_slot;
  logic issue_first;
  logic issue_last;
  logic [31:0] issue_value;
  logic issue_value_invalid;

  always_comb begin
    issue_valid = key_valid || staged_valid;
    issue_row = !key_valid;
    issue_slot = key_valid ? key_slot : '0;
    issue_first = key_valid ? key_first : staged_first;
    issue_last = key_valid ? key_last : staged_last;
    issue_value = key_valid ? key_value : staged_value;
    issue_value_invalid = key_valid ? key_invalid : staged_invalid;
  end

  // running sums, with the result of two cycles ago taken from the adder
  logic [31:0] accumulator [SLOTS];
  logic accumulator_invalid [SLOTS];
  logic [31:0] sum;
  logic overflow;
  logic [1:0] pipe_valid;
  logic [1:0] pipe_row;
  logic [SLOT_BITS-1:0] pipe_slot [2];
  logic [1:0] pipe_last;
  logic [1:0] pipe_invalid;
  logic [1:0] pipe_head [2];

  logic bypass;
  logic [31:0] running;
  logic running_invalid;

  assign bypass = pipe_valid[1] && (pipe_slot[1] == issue_slot);
  assign running = issue_first ? 32'h0 : (bypass ? sum : accumulator[issue_slot]);
  assign running_invalid = !issue_first && (bypass ? (pipe_invalid[1] || overflow) : accumulator_invalid[issue_slot]);

  prawn_fp32_add #(
    .STAGES(2)
  ) u_add (
    .clk(clk),
    .a(running),
    .b(issue_value),
    .y(sum),
    .ovf(overflow)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_row <= {pipe_row[0], issue_row};
    pipe_slot[0] <= issue_slot;
    pipe_slot[1] <= pipe_slot[0];
    pipe_last <= {pipe_last[0], issue_last};
    pipe_invalid <= {pipe_invalid[0], running_invalid || issue_value_invalid};
    pipe_head[0] <= staged_head;
    pipe_head[1] <= pipe_head[0];
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[1]) begin
      accumulator[pipe_slot[1]] <= sum;
      accumulator_invalid[pipe_slot[1]] <= pipe_invalid[1] || overflow;
    end
  end

  // the same sum must not be issued again before its result is back
  always_ff @(posedge clk) begin
    if (rst_n) begin
      add_spacing: assert (!(issue_valid && pipe_valid[0]) || pipe_slot[0] != issue_slot);
    end
  end

  // results
  assign done_valid = pipe_valid[1] && !pipe_row[1] && pipe_last[1];
  assign done_slot = pipe_slot[1];
  assign done_sum = sum;
  assign done_invalid = pipe_invalid[1] || overflow;
  assign row_done = pipe_valid[1] && pipe_row[1] && pipe_last[1];
  assign row_sum = sum;
  assign row_sum_invalid = pipe_invalid[1] || overflow;
  assign row_sum_head = pipe_head[1];

  for (genvar s = 0; s < SLOTS; s++) begin : g_sums
    assign sums[32*s +: 32] = accumulator[s];
    assign sums_invalid[s] = accumulator_invalid[s];
  end

  assign busy = (pipe_valid != '0) || queue_valid || staged_valid;

endmodule
