// Amplitude divider: round(|numerator| * 2^15 / divisor) half to even, saturated to 32767 and
// given the numerator's sign. The quotient exceeds 15 bits exactly when |numerator| >= divisor,
// so that case saturates after one compare. Otherwise a restoring loop takes one quotient bit a
// cycle for 15 cycles, and the remainder then decides the rounding. The numerator is sampled
// with start, and the divisor must stay stable until done.
module pimd_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] numerator,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ITERATE,
    ROUND,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic        negative;
  logic [31:0] remainder;
  logic [14:0] bits;
  logic        round_up;

  // Remainder step
  // The first compare takes the remainder as it is, every later one takes it doubled.
  logic [32:0] trial;
  logic [31:0] difference;
  logic        borrow;
  logic        fits;
  logic        equal;
  logic        unused_difference_top;

  // The remainder stays below the divisor, so a difference that fits has a zero top bit.
  assign trial = (state == CHECK) ? {1'b0, remainder} : {remainder, 1'b0};
  assign {borrow, unused_difference_top, difference} = {1'b0, trial} - {2'b00, divisor};
  assign fits  = !borrow;
  assign equal = trial == {1'b0, divisor};

  // Result
  logic        increment;
  logic [15:0] magnitude;

  assign increment = round_up && (bits != 15'h7fff);
  assign magnitude = {1'b0, bits} + {15'd0, increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      count     <= 4'd0;
      negative  <= 1'b0;
      remainder <= 32'd0;
      bits      <= 15'd0;
      round_up  <= 1'b0;
      done      <= 1'b0;
      quotient  <= 16'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            negative  <= numerator[31];
            remainder <= numerator[31] ? 32'd0 - numerator : numerator;
            state     <= CHECK;
          end
        end

        CHECK: begin
          bits     <= 15'd0;
          round_up <= 1'b0;
          count    <= 4'd14;
          if (fits) begin
            bits  <= 15'h7fff;
            state <= FINISH;
          end else begin
            state <= ITERATE;
          end
        end

        ITERATE: begin
          bits      <= {bits[13:0], fits};
          remainder <= fits ? difference : trial[31:0];
          count     <= count - 4'd1;
          if (count == 4'd0) begin
            state <= ROUND;
          end
        end

        ROUND: begin
          // Twice the remainder against the divisor: above rounds up, equal rounds to even.
          round_up <= fits && (!equal || bits[0]);
          state    <= FINISH;
        end

        FINISH: begin
          quotient <= negative ? 16'd0 - magnitude : magnitude;
          done     <= 1'b1;
          state    <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
