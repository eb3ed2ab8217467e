// Two-cycle product, first half

module lane_split_product #(
  parameter int COEF_WIDTH = 16,
  parameter int DATA_WIDTH = 16,
  parameter int LOW_WIDTH = 8,
  parameter bit DATA_SIGNED = 1'b1
) (
  input  logic                                            clk,
  input  logic signed [COEF_WIDTH-1:0]                    coef,
  input  logic        [DATA_WIDTH-1:0]                    data,
  output logic signed [COEF_WIDTH+LOW_WIDTH-1:0]          low_product,
  output logic signed [COEF_WIDTH+DATA_WIDTH-LOW_WIDTH-1:0] high_product
);

  localparam int LOW_PRODUCT_WIDTH = COEF_WIDTH + LOW_WIDTH;
  localparam int HIGH_WIDTH = DATA_WIDTH - LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = COEF_WIDTH + HIGH_WIDTH;

  logic signed [LOW_PRODUCT_WIDTH-1:0]  coef_low;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  data_low;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] coef_high;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] data_high;

  // widen the operands to the product width
  assign coef_low = LOW_PRODUCT_WIDTH'(coef);
  assign data_low = LOW_PRODUCT_WIDTH'(data[LOW_WIDTH-1:0]);
  assign coef_high = HIGH_PRODUCT_WIDTH'(coef);

  // the upper data bits carry the sign of a signed operand
  if (DATA_SIGNED) begin : g_signed_high
    assign data_high = HIGH_PRODUCT_WIDTH'($signed(data[DATA_WIDTH-1:LOW_WIDTH]));
  end else begin : g_unsigned_high
    assign data_high = HIGH_PRODUCT_WIDTH'(data[DATA_WIDTH-1:LOW_WIDTH]);
  end

  // register both partial products
  always_ff @(posedge clk) begin
    low_product <= coef_low * data_low;
    high_product <= coef_high * data_high;
  end

endmodule
