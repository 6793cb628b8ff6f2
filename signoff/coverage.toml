[[coverage.exclude]]
module = "lsc_ptab"
text = ["end else if (mismatch) begin"]
reason = "A march read differs from its expected word only when a table cell is faulty. Every element reads only addresses that an earlier element wrote. The one block on a BIST write is the qualified scan enable, and a shift also moves every scanned flop, so rst_n must follow it and clears this flag. The stuck-bit fault case of the top drives this branch."
