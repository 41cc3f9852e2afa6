# Order check that loads the last bit of a caught entry too

s/            if (!entry_caught) begin/            if (1'b1) begin/
