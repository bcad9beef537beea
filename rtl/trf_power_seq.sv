// Lane power sequencer

module trf_power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       block_rst_n,
  input  logic       interval_done,
  input  logic       pwr_good,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       power_off,
  input  logic       power_on,
  input  logic       reads_outstanding,
  input  logic       distributor_busy,
  input  logic [3:0] lane_idle,
  output logic       pwr_off_req,
  output logic       isolation_enable,
  output logic       lane_rst_n,
  output logic       lanes_on,
  output logic       lanes_off,
  output logic       lanes_live,
  output logic       draining
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    ISOLATE,
    REQUEST,
    OFF,
    WAKE,
    HOLD,
    RELEASE
  } phase_t;

  phase_t     phase;
  logic       power_good;
  logic [9:0] count;
  logic [2:0] quiet;
  logic       settled;
  logic       isolate;
  logic       request;

  trf_sync u_good_sync (
    .clk (clk),
    .d   (pwr_good),
    .q   (power_good)
  );

  // Judge the drain
  // A flit still in the link or lane input register does not show in the lane's idle output yet,
  // so the drain ends only after eight settled cycles in a row.
  assign settled = ~reads_outstanding & ~distributor_busy & (&lane_idle);

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet <= '0;
    else if (phase != DRAIN || !settled)
      quiet <= '0;
    else if (quiet != 3'd7)
      quiet <= quiet + 1'b1;
  end

  // Step through the power-off and power-on halves
  // A block reset drops the request while the regulator may still finish the removal, so a
  // start-up leaves WAKE only after the post-reset interval. A pwr_good seen low while the lanes
  // may be live closes the clamps and resets the lanes at once. Outside the drain, OFF then lasts
  // one cycle without a request, so that every context ends before the power-on half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WAKE;
      count <= '0;
      isolate <= 1'b1;
      request <= 1'b0;
      lane_rst_n <= 1'b0;
    end else begin
      case (phase)
        RUN: begin
          count <= '0;
          if (!power_good) begin
            isolate <= 1'b1;
            lane_rst_n <= 1'b0;
            if (power_off)
              phase <= ISOLATE;
            else
              phase <= OFF;
          end else if (power_off) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          count <= count + 1'b1;
          if ((settled && quiet == 3'd7) || &count || !power_good) begin
            phase <= ISOLATE;
            isolate <= 1'b1;
            count <= '0;
          end
        end
        ISOLATE: begin
          count <= count + 1'b1;
          if (count[0]) begin
            phase <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (!power_good) begin
            phase <= OFF;
            lane_rst_n <= 1'b0;
          end
        end
        OFF: begin
          if (power_on || !request) begin
            phase <= WAKE;
            request <= 1'b0;
          end
        end
        WAKE: begin
          count <= '0;
          if (power_good && interval_done)
            phase <= HOLD;
        end
        HOLD: begin
          count <= count + 1'b1;
          if (!power_good) begin
            phase <= WAKE;
          end else if (count[3:0] == 4'd15) begin
            phase <= RELEASE;
            lane_rst_n <= 1'b1;
          end
        end
        RELEASE: begin
          if (!power_good) begin
            phase <= WAKE;
            lane_rst_n <= 1'b0;
          end else begin
            phase <= RUN;
            isolate <= 1'b0;
          end
        end
      endcase
    end
  end

  // Drive the regulator request and the clamps
  // Both are also gated by the synchronized block reset, so they are safe from the
  // first cycle of rst_n rather than from the first clock edge after it.
  assign pwr_off_req = request & ~scan_en & ~test_mode & block_rst_n;
  assign isolation_enable = (~isolate & block_rst_n) | test_mode;

  assign lanes_on = phase == RUN;
  assign lanes_off = phase == OFF;
  assign lanes_live = ~isolate;
  assign draining = phase == DRAIN;

endmodule
