// Burst descriptor queue, four entries, valid/ready on the input
module str_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic [15:0] desc_data,
  output logic        desc_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_data,
  output logic [2:0]  level
);

  logic [15:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        not_full;
  logic        push;
  logic        take;
  logic [2:0]  level_next;

  // The synchronized reset falls as soon as the core reset starts, so the flop's late reset can
  // never accept a descriptor.
  assign desc_ready = not_full & rst_n;
  assign push       = desc_valid & desc_ready;
  assign take       = pop & head_valid;
  assign head_valid = level != 3'd0;
  assign head_data  = entry[read_pointer];

  always_comb begin
    level_next = level;
    if (push && !take) begin
      level_next = level + 3'd1;
    end else if (take && !push) begin
      level_next = level - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      not_full      <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
    end else begin
      level    <= level_next;
      not_full <= level_next != 3'd4;

      if (push) begin
        entry[write_pointer] <= desc_data;
        write_pointer        <= write_pointer + 2'd1;
      end

      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

endmodule
