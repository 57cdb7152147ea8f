// Coupling-set changes and pair writes on the coupling memory.
module hawfinch_coupling_control (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 select_valid,
  input  logic [6:0]           select_set,

  input  logic                 set_write_valid,
  input  logic [6:0]           set_write_set,
  input  logic [127:0]         set_write_low,
  input  logic [127:0]         set_write_high,
  output logic                 set_write_ready,
  input  logic                 set_collecting,

  input  logic                 fit_write_valid,
  input  logic [6:0]           fit_write_set,
  input  logic [127:0]         fit_write_low,
  input  logic [127:0]         fit_write_high,
  output logic                 fit_write_ready,

  output logic                 memory_enable,
  output logic                 memory_write,
  output logic [7:0]           memory_address,
  output logic [127:0]         memory_write_data,
  input  logic [127:0]         memory_read_data,

  output logic [3:0]           couple_write,
  output logic [3:0][7:0]      couple_address,
  output logic [3:0][31:0]     couple_data,
  output logic                 apply_coupling
);

  localparam logic [7:0] LEFT_ADDRESS  = 8'h40;
  localparam logic [7:0] RIGHT_ADDRESS = 8'h41;

  logic        select_waiting;
  logic [6:0]  held_set;
  logic        read_low;
  logic        read_high;       // rd_out shows word 2s
  logic        high_out;        // rd_out shows word 2s + 1
  logic        high_done;
  logic [63:0] right_hold;
  logic [2:0]  age;
  logic        pair_second;
  logic        pair_from_fit;
  logic [6:0]  pair_set;
  logic        pair_start;

  // SET READ
  assign read_low = (select_valid || select_waiting) && !pair_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_waiting <= 1'b0;
      read_high <= 1'b0;
      high_out <= 1'b0;
      high_done <= 1'b0;
    end else begin
      select_waiting <= (select_valid || select_waiting) && pair_second;
      read_high <= read_low;
      high_out <= read_high;
      high_done <= high_out;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      held_set <= select_set;
    end
  end

  // MEMORY PORT
  // A begun pair always writes its second word, then a set read, then a new pair.
  always_comb begin
    memory_enable = 1'b1;
    memory_write = 1'b0;
    memory_address = {held_set, 1'b1};
    set_write_ready = 1'b0;
    fit_write_ready = 1'b0;
    if (pair_second) begin
      memory_write = 1'b1;
      memory_address = {pair_set, 1'b1};
    end else if (read_low) begin
      memory_address = {select_valid ? select_set : held_set, 1'b0};
    end else if (read_high) begin
      memory_address = {held_set, 1'b1};
    end else if (set_write_valid) begin
      memory_write = 1'b1;
      memory_address = {set_write_set, 1'b0};
      set_write_ready = 1'b1;
    end else if (fit_write_valid && !set_collecting) begin
      memory_write = 1'b1;
      memory_address = {fit_write_set, 1'b0};
      fit_write_ready = 1'b1;
    end else begin
      memory_enable = 1'b0;
    end
  end

  always_comb begin
    if (pair_second) begin
      memory_write_data = pair_from_fit ? fit_write_high : set_write_high;
    end else if (set_write_valid) begin
      memory_write_data = set_write_low;
    end else begin
      memory_write_data = fit_write_low;
    end
  end

  assign pair_start = set_write_ready || fit_write_ready;

  // The second write has no reset, so a reset in the middle of a pair cannot leave
  // half a set in the memory.
  always_ff @(posedge clk) begin
    pair_second <= pair_start;
    if (pair_start) begin
      pair_from_fit <= fit_write_ready;
      pair_set <= set_write_ready ? set_write_set : fit_write_set;
    end
  end

  // LANE COEFFICIENT WRITES
  always_ff @(posedge clk) begin
    if (read_high || high_out) begin
      right_hold <= {memory_read_data[127:96], memory_read_data[63:32]};
    end
  end

  assign couple_write[0] = read_high || high_out;
  assign couple_write[1] = read_high || high_out;
  assign couple_write[2] = high_out || high_done;
  assign couple_write[3] = high_out || high_done;

  assign couple_address[0] = read_high ? LEFT_ADDRESS : RIGHT_ADDRESS;
  assign couple_address[1] = read_high ? LEFT_ADDRESS : RIGHT_ADDRESS;
  assign couple_address[2] = high_out ? LEFT_ADDRESS : RIGHT_ADDRESS;
  assign couple_address[3] = high_out ? LEFT_ADDRESS : RIGHT_ADDRESS;

  assign couple_data[0] = read_high ? memory_read_data[31:0] : right_hold[31:0];
  assign couple_data[1] = read_high ? memory_read_data[95:64] : right_hold[63:32];
  assign couple_data[2] = high_out ? memory_read_data[31:0] : right_hold[31:0];
  assign couple_data[3] = high_out ? memory_read_data[95:64] : right_hold[63:32];

  // APPLY COUNT
  // select_valid is seen in cycle e + 1, so age 6 loads the strobe for cycle e + 7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 3'd0;
      apply_coupling <= 1'b0;
    end else begin
      if (select_valid) begin
        age <= 3'd2;
      end else if (age != 3'd0) begin
        age <= age + 3'd1;
      end
      apply_coupling <= (age == 3'd6);
    end
  end

  // SCHEDULE CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (age == 3'd6) begin
        assert (!select_waiting && !read_low && !read_high && !high_out && !high_done);
      end
      if (select_valid) begin
        assert (age == 3'd0 && !select_waiting && !read_high && !high_out);
      end
      if (set_write_valid) begin
        assert (set_write_ready);
      end
    end
  end

endmodule
