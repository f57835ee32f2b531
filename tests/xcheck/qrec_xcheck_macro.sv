// Macro port watch
module qrec_xcheck_macro (
  input logic       clk,
  input logic       bist_enable,
  input logic       enable,
  input logic       write,
  input logic       read,
  input logic [8:0] address
);

  // The kit's macro model skips an access whose enables are unknown, so
  // check them here: every macro enable must be known once the resets end.
  always @(posedge clk) begin
    if (qrec_xcheck_tb.watching) begin
      if ($isunknown({bist_enable, enable})) begin
        qrec_xcheck_tb.fail("macro", $sformatf("%m: enable %b, BIST enable %b", enable, bist_enable));
      end else if (enable && $isunknown({write, read, address})) begin
        qrec_xcheck_tb.fail("macro", $sformatf("%m: write %b, read %b, address %h in an access", write, read, address));
      end
    end
  end

endmodule
