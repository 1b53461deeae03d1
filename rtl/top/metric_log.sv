// Fixed-point logarithm 8*e + f of a count, e being the leading-one position.
module metric_log #(
  parameter int WIDTH = 36,
  parameter int EXPONENT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]           value,
  output logic [EXPONENT_BITS+2:0]   log_value
);

  logic [WIDTH-1:0]         span [0:EXPONENT_BITS];   // OR over doubling spans from bit i up
  logic [WIDTH-1:0]         higher;                   // some bit above this one is set
  logic [WIDTH-1:0]         leading;                  // one-hot leading one
  logic [EXPONENT_BITS-1:0] exponent;
  logic [2:0]               fraction;

  // LEADING ONE
  // The OR over all higher bits is a prefix tree, so its depth grows with the log of the width.
  always_comb begin
    span[0] = value;
    for (int k = 0; k < EXPONENT_BITS; k++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i + (1 << k) < WIDTH) begin
          span[k+1][i] = span[k][i] | span[k][i + (1 << k)];
        end else begin
          span[k+1][i] = span[k][i];
        end
      end
    end
  end

  assign higher = {1'b0, span[EXPONENT_BITS][WIDTH-1:1]};
  assign leading = value & ~higher;

  // ENCODE
  // The three bits below the leading one are picked by AND-OR over the one-hot vector,
  // with zeros below bit 0.
  always_comb begin
    exponent = '0;
    fraction = '0;
    for (int i = 0; i < WIDTH; i++) begin
      exponent = exponent | ({EXPONENT_BITS{leading[i]}} & EXPONENT_BITS'(i));
    end
    for (int i = 1; i < WIDTH; i++) begin
      fraction[2] = fraction[2] | (leading[i] & value[i-1]);
    end
    for (int i = 2; i < WIDTH; i++) begin
      fraction[1] = fraction[1] | (leading[i] & value[i-2]);
    end
    for (int i = 3; i < WIDTH; i++) begin
      fraction[0] = fraction[0] | (leading[i] & value[i-3]);
    end
  end

  assign log_value = {exponent, fraction};

endmodule
