// Four-word buffer for table words waiting on a lane configuration bus.
module hawfinch_table_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [33:0] push_entry,

  output logic        head_valid,
  output logic [33:0] head_entry,
  input  logic        head_ready
);

  logic [33:0] storage [4];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        empty;
  logic        pop;
  logic        store;

  // HEAD WITH BYPASS
  assign empty = (count == 3'd0);
  assign head_valid = !empty || push;
  assign head_entry = empty ? push_entry : storage[read_pointer];
  assign pop = head_valid && head_ready;
  assign store = push && !(empty && head_ready);

  // STORAGE
  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= push_entry;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, store} - {2'b00, pop && !empty};
    end
  end

  // The packet timing leaves at most two words waiting, so a full buffer means a
  // scheduling fault upstream.
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (count != 3'd4 || pop);
    end
  end

endmodule
