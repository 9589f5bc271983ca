module prawn_output_packer (
  input clk,
  input gclk,
  input rst_n,
  input port_open,

  input [3:0] ho_valid,
  input [4*16-1:0] ho_data,

  input pass_push,
  input [3:0] pass_rows,
  output pass_room,

  output out_valid,
  output logic [255:0] out_data,
  output logic out_last,
  input out_ready,

  output row_consume,
  output logic pass_done,
  output logic nan_sent,
  output gate_en
);

  // results of each slice, at most four rows outstanding
  logic [15:0] fifo_data [4][4];
  logic [1:0] fifo_write [4];
  logic [1:0] fifo_read [4];
  logic [2:0] fifo_count [4];
  logic [3:0] fifo_pop;

  // rows per head of the passes whose results are still due
  logic [3:0] queue_rows [2];
  logic queue_write;
  logic queue_read;
  logic [1:0] queue_count;
  logic queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (pass_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, pass_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_push) begin
      queue_rows[queue_write] <= pass_rows;
    end
  end

  assign pass_room = queue_count != 2'd2;

  // packing in head order
  logic [3:0] head;
  logic [6:0] row;
  logic [255:0] pack_data;
  logic pack_full;
  logic pack_last;
  logic pack_nan;
  logic [3:0] rows;
  logic row_end;
  logic [1:0] source;
  logic [15:0] result;
  logic result_nan;
  logic pop;

  assign rows = queue_rows[queue_read];
  assign row_end = {1'b0, row} == ({rows, 4'b0} - 8'd1);
  assign source = head[3:2];
  assign result = fifo_data[source][fifo_read[source]];
  assign result_nan = (result[14:7] == 8'hFF) && (result[6:0] != 7'd0);
  assign pop = (queue_count != 2'd0) && (fifo_count[source] != 3'd0) && !pack_full;
  assign queue_pop = pop && row_end && (head == 4'd15);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fifo_pop[i] = pop && (source == i[1:0]);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        fifo_write[i] <= '0;
        fifo_read[i] <= '0;
        fifo_count[i] <= '0;
      end else begin
        if (ho_valid[i]) begin
          fifo_write[i] <= fifo_write[i] + 2'd1;
        end
        if (fifo_pop[i]) begin
          fifo_read[i] <= fifo_read[i] + 2'd1;
        end
        fifo_count[i] <= fifo_count[i] + {2'b0, ho_valid[i]} - {2'b0, fifo_pop[i]};
      end
    end

    always_ff @(posedge gclk) begin
      if (ho_valid[i]) begin
        fifo_data[i][fifo_write[i]] <= ho_data[16*i +: 16];
      end
    end
  end

  // output register
  logic out_valid_q;
  logic out_nan;
  logic taken;
  logic transfer;

  assign out_valid = out_valid_q && port_open;
  assign taken = out_valid && out_ready;
  assign transfer = pack_full && (!out_valid_q || taken);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      head <= '0;
      row <= '0;
      pack_full <= 1'b0;
      pack_nan <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (pop) begin
        pack_nan <= pack_nan || result_nan;
        if (row[3:0] == 4'd15) begin
          pack_full <= 1'b1;
        end
        if (row_end) begin
          row <= '0;
          head <= head + 4'd1;
        end else begin
          row <= row + 7'd1;
        end
      end
      if (transfer) begin
        pack_full <= 1'b0;
        pack_nan <= 1'b0;
        out_valid_q <= 1'b1;
      end else if (taken) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // one fixed lane per row: Yosys writes a variable part-select on the left
  // back as a select at a negative offset, which Verilator reads as offset zero
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (pop && (row[3:0] == 4'(lane))) begin
        pack_data[16*lane +: 16] <= result;
      end
    end
    if (pop) begin
      if (row[3:0] == 4'd15) begin
        pack_last <= row_end && (head == 4'd15);
      end
    end
    if (transfer) begin
      out_data <= pack_data;
      out_nan <= pack_nan;
    end
  end

  // out_last is a control output, so it is known from reset on
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (transfer) begin
      out_last <= pack_last;
    end
  end

  assign row_consume = pop;

  // status pulses a cycle late, to keep out_ready off the register bank's paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      nan_sent <= 1'b0;
    end else begin
      pass_done <= taken && out_last;
      nan_sent <= taken && out_nan;
    end
  end

  logic pending;

  always_comb begin
    pending = 1'b0;
    for (int i = 0; i < 4; i++) begin
      pending = pending || (fifo_count[i] != 3'd0);
    end
  end

  assign gate_en = !rst_n || (ho_valid != 4'd0) || pending || (row[3:0] != 4'd0) || pack_full || out_valid_q;

endmodule
