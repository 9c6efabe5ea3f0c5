# the 1.3 testbench on the 1.2 RTL: the runs that fail there, each with the checks
# that fail (the new ID, and a start event in the swap cycle, alone and against a
# clearing write); every other run and check passes
run test=commit,seed=5,max_errors=50
run test=resets,seed=6,max_errors=50
run test=resets,seed=8,max_errors=50
miss test=commit,seed=5,max_errors=50 after reset: register 000 reads 4b445602, expected 4b445603
miss test=commit,seed=5,max_errors=50 all ones: register 000 reads 4b445602, expected 4b445603
miss test=commit,seed=5,max_errors=50 STATUS swap event race, copying swap, event at 0 from the swap cycle, empty window, after the swaps: register 001 reads 00000000, expected 00000010
miss test=commit,seed=5,max_errors=50 STATUS swap event race, copying swap, event at 0 from the swap cycle, empty window, at the end: register 001 reads 00000000, expected 00000010
miss test=commit,seed=5,max_errors=50 ID after a write: register 000 reads 4b445602, expected 4b445603
miss test=commit,seed=5,max_errors=50 STATUS swap event race, copying swap, event at 0 from the swap cycle, during the second field: register 001 reads 0000000c, expected 0000001c
miss test=commit,seed=5,max_errors=50 STATUS swap event race, copying swap, event at 0 from the swap cycle, at the end: register 001 reads 00000000, expected 00000010
miss test=commit,seed=5,max_errors=50 STATUS swap event race, late commit, event at 0 from the swap cycle, during the second field: register 001 reads 0000000d, expected 0000001d
miss test=commit,seed=5,max_errors=50 STATUS swap event race, late commit, event at 0 from the swap cycle, at the end: register 001 reads 00000000, expected 00000010
miss test=commit,seed=5,max_errors=50 after reset: register 000 reads 4b445602, expected 4b445603
miss test=commit,seed=5,max_errors=50 STATUS swap event race, copying swap, event at 0 from the swap cycle, during the second field: register 001 reads 0000000c, expected 0000001c
miss test=commit,seed=5,max_errors=50 STATUS swap event race, copying swap, event at 0 from the swap cycle, at the end: register 001 reads 00000000, expected 00000010
miss test=commit,seed=5,max_errors=50 STATUS swap event race, copying swap, event at 0 from the swap cycle, clearing write in the cycle of the event, during the second field: register 001 reads 0000000c, expected 0000001c
miss test=commit,seed=5,max_errors=50 STATUS swap event race, copying swap, event at 0 from the swap cycle, clearing write in the cycle of the event, at the end: register 001 reads 00000000, expected 00000010
miss test=commit,seed=5,max_errors=50 after rst_n: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=6,max_errors=50 after rst_n alone: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=6,max_errors=50 after rst_n alone: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=6,max_errors=50 after rst_n alone: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=6,max_errors=50 read in the first cycle after cfg_rst_n: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=6,max_errors=50 after both resets: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=6,max_errors=50 after both resets: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=6,max_errors=50 after both resets: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=6,max_errors=50 after both resets: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=8,max_errors=50 after rst_n alone: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=8,max_errors=50 after rst_n alone: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=8,max_errors=50 after rst_n alone: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=8,max_errors=50 read in the first cycle after cfg_rst_n: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=8,max_errors=50 after both resets: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=8,max_errors=50 after both resets: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=8,max_errors=50 after both resets: register 000 reads 4b445602, expected 4b445603
miss test=resets,seed=8,max_errors=50 after both resets: register 000 reads 4b445602, expected 4b445603
