// Radix-4 Booth arithmetic
package veq_booth_pkg;

  localparam int MAX_DIGITS = 8;
  localparam int MAX_WIDTH = 16;
  localparam int PRODUCT_WIDTH = 40;

  // Recode one multiplier digit into its 1x, negate and 2x selects
  function automatic logic [2:0] booth_digit(input logic [2:0] digit);
    booth_digit[0] = digit[1] ^ digit[0];
    booth_digit[1] = digit[2] & ~(digit[1] & digit[0]);
    booth_digit[2] = (digit == 3'b100) | (digit == 3'b011);
  endfunction

  // Recode a multiplier of up to 16 bits into radix-4 Booth digits
  // Bits 4k and 4k+2 select 1 and 2 times the multiplicand in row k. Bits 4k+1 and 4k+3 are copies of the negate
  // select, one for the low half of the row with its carry-in and one for the high half. The copies are not kept
  // side by side at the top of the code, where synthesis would take the upper one for a sign extension and drop it.
  // A caller keeps the digits of its own width, so the bits above them are unused.
  function automatic logic [4*MAX_DIGITS-1:0] booth_encode(input logic [2*MAX_DIGITS-1:0] value);
    logic [2*MAX_DIGITS:0] padded;
    logic [2:0]            select;
    padded = {value, 1'b0};
    for (int k = 0; k < MAX_DIGITS; k++) begin
      select = booth_digit(padded[2 * k +: 3]);
      booth_encode[4 * k +: 4] = {select[1], select[2], select[1], select[0]};
    end
  endfunction

  // Multiply a signed multiplicand of the given width by a Booth-coded multiplier of the given digits
  // Each row is inverted for a negative digit, and the missing one is added at its least significant bit. The row
  // sign is complemented, and the starting constant removes the offset that this adds. A caller keeps the product
  // bits of its own width.
  function automatic logic [PRODUCT_WIDTH-1:0] booth_multiply(
    input logic [MAX_WIDTH-1:0]    multiplicand,
    input logic [4*MAX_DIGITS-1:0] code,
    input int                      width,
    input int                      digits
  );
    logic [MAX_WIDTH:0]       extended;
    logic [MAX_WIDTH:0]       row;
    logic [PRODUCT_WIDTH-1:0] total;
    extended = '0;
    for (int j = 0; j <= MAX_WIDTH; j++) begin
      if (j <= width) begin
        extended[j] = multiplicand[j < width ? j : width - 1];
      end
    end
    total = -((PRODUCT_WIDTH'(1) << width) * ((PRODUCT_WIDTH'(1) << (2 * digits)) - 1) / 3);
    for (int k = 0; k < MAX_DIGITS; k++) begin
      if (k < digits) begin
        row = '0;
        for (int j = 0; j <= MAX_WIDTH; j++) begin
          if (j <= width) begin
            row[j] = (code[4 * k] & extended[j]) | (code[4 * k + 2] & (j > 0 ? extended[j - 1] : 1'b0));
            row[j] = row[j] ^ code[4 * k + (j < digits ? 1 : 3)];
          end
        end
        row[width] = ~row[width];
        total = total + (PRODUCT_WIDTH'(row) << (2 * k)) + (PRODUCT_WIDTH'(code[4 * k + 1]) << (2 * k));
      end
    end
    return total;
  endfunction

endpackage
