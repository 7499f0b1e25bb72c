// ============================================================================
// thermal_sensor.sv: behavioural model of the thermal sensor
// ============================================================================

module thermal_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic       start,
  input  logic [3:0] trim,
  output logic       done,
  output logic [9:0] code
);

  logic       busy;
  logic [3:0] remaining;
  logic [3:0] trim_sampled;
  logic [9:0] conversions;

  // The model starts idle; n counts conversions from the start of simulation
  initial begin
    busy         = 1'b0;
    remaining    = 4'd0;
    trim_sampled = 4'd0;
    conversions  = 10'd0;
    done         = 1'b0;
    code         = 10'd0;
  end

  always_ff @(posedge clk) begin
    done <= 1'b0;

    if (busy) begin
      if (remaining == 4'd0) begin
        busy        <= 1'b0;
        done        <= 1'b1;
        code        <= 10'd256 + {2'b00, trim_sampled, 4'b0000} + conversions;
        conversions <= conversions + 10'd1;
      end else begin
        remaining <= remaining - 4'd1;
      end
    end else if (start && enable) begin
      busy         <= 1'b1;
      remaining    <= 4'd11;
      trim_sampled <= trim;
    end
  end

endmodule
