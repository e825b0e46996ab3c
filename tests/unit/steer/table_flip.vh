// ----------------------------------------------------------------------------
// table_flip.vh  Bit flips in the steering table's block RAMs
// ----------------------------------------------------------------------------

// TABLE_BANK names the table's steer_bank instance. A flip reaches the block
// of each 9-bit slice that holds the entry.
reg  [143:0] flip_mask = 144'd0;
reg  [12:0]  flip_id   = 13'd0;
event        flip;

genvar flip_slice, flip_quarter;
generate
    for (flip_slice = 0; flip_slice < 16; flip_slice = flip_slice + 1) begin : table_flip
        for (flip_quarter = 0; flip_quarter < 4; flip_quarter = flip_quarter + 1) begin : quarter
            always @(flip)
                if (flip_id[12:11] == flip_quarter)
                    `TABLE_BANK.group[flip_slice / 2].slice[flip_slice % 2].quarter[flip_quarter].ram.memory[flip_id[10:0]] =
                        `TABLE_BANK.group[flip_slice / 2].slice[flip_slice % 2].quarter[flip_quarter].ram.memory[flip_id[10:0]] ^
                        flip_mask[9 * flip_slice +: 9];
        end
    end
endgenerate

task flip_table(input [12:0] id, input [143:0] mask);
    begin
        flip_id   = id;
        flip_mask = mask;
        -> flip;
    end
endtask
