// Capture of the outputs, neighbour terms and observation into five buffers.
module hawfinch_capture (
  input  logic                  lane_clk,
  input  logic                  smp_clear,
  input  logic                  capture_request,
  input  logic [1:0]            capture_path,
  input  logic [7:0]            capture_delay,
  input  logic [3:0][31:0]      lane_out_data,
  input  logic [3:0][31:0]      link_z,
  input  logic [31:0]           obs_data,
  input  logic                  obs_valid,
  input  logic                  mute_lane,
  input  logic                  rate_lane,

  input  logic                  adp_clk,
  input  logic                  adp_clear,
  output logic                  capture_owned,
  output logic [13:0]           capture_status,  // aborted, reason[1:0], path[1:0], delay[7:0], rate
  input  logic                  capture_release,
  input  logic                  capture_read_enable,
  input  logic [6:0]            capture_read_address,
  output logic [4:0][63:0]      capture_read_data
);

  localparam logic [1:0] REASON_MUTE = 2'd1;
  localparam logic [1:0] REASON_RATE = 2'd2;

  // Neighbour terms sit in the link registers six lane clocks before their
  // output leaves the lane, so the y and observation writes trail the z writes.
  localparam logic [9:0] Y_OFFSET = 10'd6;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    HANDOVER,
    OWNED,
    RETURN
  } state_t;

  state_t state;

  // SAMPLE TAPS
  logic [3:0][31:0] y_sample;
  logic [3:0][31:0] z_sample;
  logic [31:0]      obs_sample;
  logic             obs_sample_valid;

  always_ff @(posedge lane_clk) begin
    y_sample         <= lane_out_data;
    z_sample         <= link_z;
    obs_sample       <= obs_data;
    obs_sample_valid <= obs_valid;
  end

  // SOURCE SETTLE COUNT
  logic       rate_previous;
  logic       rate_change;
  logic [6:0] settle_count;
  logic       settled;

  assign rate_change = rate_lane != rate_previous;
  assign settled     = settle_count[6];

  always_ff @(posedge lane_clk) begin
    rate_previous <= rate_lane;
    if (smp_clear || rate_change) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  // WAITING REQUEST
  logic       request_pending;
  logic [1:0] pending_path;
  logic [7:0] pending_delay;
  logic       release_lane;
  logic       start;

  assign start = state == IDLE && !release_lane && request_pending && !mute_lane && settled;

  always_ff @(posedge lane_clk) begin
    if (smp_clear) begin
      request_pending <= 1'b0;
    end else if (capture_request) begin
      request_pending <= 1'b1;
    end else if (start) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (capture_request) begin
      pending_path  <= capture_path;
      pending_delay <= capture_delay;
    end
  end

  // CAPTURE SEQUENCE
  logic [9:0] write_count;
  logic [1:0] active_path;
  logic [7:0] active_delay;
  logic       active_rate;
  logic       owned;
  logic       aborted;
  logic [1:0] reason;
  logic       last_write;
  logic       abort;

  assign last_write = write_count == Y_OFFSET + 10'd255 + {2'b00, active_delay};
  assign abort      = mute_lane || rate_change;

  always_ff @(posedge lane_clk) begin
    if (smp_clear) begin
      state <= IDLE;
      owned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (abort || last_write) begin
            state <= HANDOVER;
          end
        end
        HANDOVER: begin
          state <= OWNED;
          owned <= 1'b1;
        end
        OWNED: begin
          if (release_lane) begin
            state <= RETURN;
            owned <= 1'b0;
          end
        end
        default: begin
          if (!release_lane) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge lane_clk) begin
    if (start) begin
      write_count  <= '0;
      active_path  <= pending_path;
      active_delay <= pending_delay;
      active_rate  <= rate_lane;
    end else if (state == WRITE) begin
      write_count <= write_count + 10'd1;
    end
  end

  // The status is loaded a cycle before owned rises and then held, so the
  // adaptation side reads it unsynchronized while capture_owned is high.
  always_ff @(posedge lane_clk) begin
    if (state == WRITE && (abort || last_write)) begin
      aborted <= abort;
      reason  <= mute_lane ? REASON_MUTE : (rate_change ? REASON_RATE : 2'd0);
    end
  end

  assign capture_status = {aborted, reason, active_path, active_delay, active_rate};

  // WRITE PORTS
  logic [9:0] z_index;
  logic [9:0] y_index;
  logic [9:0] obs_index;
  logic       z_write;
  logic       y_write;
  logic       obs_write;

  // An index below its offset wraps past 255 and writes nothing.
  assign z_index   = write_count;
  assign y_index   = write_count - Y_OFFSET;
  assign obs_index = y_index - {2'b00, active_delay};
  assign z_write   = state == WRITE && z_index < 10'd256;
  assign y_write   = state == WRITE && y_index < 10'd256;
  assign obs_write = state == WRITE && obs_index < 10'd256;

  logic [4:0]       write_enable;
  logic [4:0][6:0]  write_address;
  logic [4:0]       write_upper;
  logic [4:0][31:0] write_sample;

  // Memory p and p + 2 take outputs, p - 1 and p + 1 take neighbour terms.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (m[0] != active_path[0]) begin
        write_enable[m]  = z_write;
        write_address[m] = z_index[7:1];
        write_upper[m]   = z_index[0];
        write_sample[m]  = z_sample[m];
      end else begin
        write_enable[m]  = y_write;
        write_address[m] = y_index[7:1];
        write_upper[m]   = y_index[0];
        write_sample[m]  = y_sample[m];
      end
    end
    write_enable[4]  = obs_write;
    write_address[4] = obs_index[7:1];
    write_upper[4]   = obs_index[0];
    write_sample[4]  = obs_sample_valid ? obs_sample : 32'd0;
  end

  // BUFFERS
  for (genvar m = 0; m < 5; m++) begin : buffer
    hawfinch_capture_memory u_memory (
      .write_clk     (lane_clk),
      .write_enable  (write_enable[m]),
      .write_address (write_address[m]),
      .write_data    ({write_sample[m], write_sample[m]}),
      .write_mask    ({{32{write_upper[m]}}, {32{!write_upper[m]}}}),
      .read_clk      (adp_clk),
      .read_enable   (capture_read_enable),
      .read_address  (capture_read_address),
      .read_data     (capture_read_data[m])
    );
  end

  // HAND-OVER LEVELS
  logic owned_adp;

  hawfinch_sync u_owned_sync (
    .clk (adp_clk),
    .d   (owned),
    .q   (owned_adp)
  );

  always_ff @(posedge adp_clk) begin
    capture_owned <= owned_adp && !adp_clear;
  end

  hawfinch_sync u_release_sync (
    .clk (lane_clk),
    .d   (capture_release),
    .q   (release_lane)
  );

endmodule
