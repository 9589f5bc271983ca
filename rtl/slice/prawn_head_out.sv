module prawn_head_out (
  input clk,
  input rst_n,

  input row_valid,
  input [31:0] row_sum,
  input row_invalid,
  input [1:0] row_head,
  input [3:0] norm_invalid,

  output logic ho_valid,
  output logic [15:0] ho_data,
  input ho_ready,

  output busy
);

  // result of the row
  logic [15:0] rounded;
  logic [15:0] result;

  prawn_bf16_round u_round (
    .a(row_sum),
    .y(rounded)
  );

  assign result = (row_invalid || norm_invalid[row_head]) ? 16'h7FC0 : rounded;

  // four entries, since the spine keeps at most four rows outstanding
  logic [15:0] entries [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic shown;
  logic taken;

  // ho_ready reaches this logic a cycle late, so each offer lasts one cycle
  // and the next waits until the answer to it is known
  assign taken = shown && ho_ready;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      entries[write_pointer] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      shown <= 1'b0;
      ho_valid <= 1'b0;
    end else begin
      if (row_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(row_valid) - 3'(taken);
      shown <= ho_valid;
      ho_valid <= !ho_valid && (count != 3'(taken));
    end
  end

  always_ff @(posedge clk) begin
    ho_data <= entries[read_pointer + 2'(taken)];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      output_overflow: assert (!row_valid || count != 3'd4 || taken);
    end
  end

  assign busy = (count != '0) || ho_valid || shown;

endmodule
