module prawn_pass_status (
  input clk,
  input rst_n,

  input [3:0] norm_done,
  input [4*4-1:0] nan,
  input w_done,
  output norm_ready,

  input pass_done,
  output [15:0] pass_nan
);

  // norm_done pulses not yet answered by a W segment
  logic [1:0] norm_pending [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        norm_pending[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        norm_pending[i] <= norm_pending[i] + {1'b0, norm_done[i]} - {1'b0, w_done};
      end
    end
  end

  assign norm_ready = (norm_pending[0] != 2'd0) && (norm_pending[1] != 2'd0) && (norm_pending[2] != 2'd0) && (norm_pending[3] != 2'd0);

  // invalid flags of a pass, taken one cycle after each slice's norm_done
  logic [3:0] norm_done_late;
  logic [3:0] got;
  logic [15:0] flags;
  logic [3:0] got_next;
  logic [15:0] flags_next;
  logic push;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      got_next[i] = got[i] || norm_done_late[i];
      flags_next[4*i +: 4] = norm_done_late[i] ? nan[4*i +: 4] : flags[4*i +: 4];
    end
  end

  assign push = got_next == 4'b1111;

  // flags wait here until the pass's last output beat is sent
  logic [15:0] queue_flags [2];
  logic queue_write;
  logic queue_read;
  logic [1:0] queue_count;
  logic queue_pop;

  assign queue_pop = pass_done && (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_done_late <= '0;
      got <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      norm_done_late <= norm_done;
      got <= push ? 4'b0000 : got_next;
      if (push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, queue_pop};
    end
  end

  // The register bank takes the flags in the cycle of pass_done, so they are
  // offered from the head of the queue rather than from a flop behind it.
  assign pass_nan = queue_count != 2'd0 ? queue_flags[queue_read] : 16'd0;

  always_ff @(posedge clk) begin
    flags <= flags_next;
    if (push) begin
      queue_flags[queue_write] <= flags_next;
    end
  end

endmodule
