# Load bit 0 of each burst's newest word from the readout's bit 1
s/word\[6\] <= q_readout_data\[q\*32 +: 32\];/word[6] <= {q_readout_data[q*32+1 +: 31], q_readout_data[q*32+1]};/
