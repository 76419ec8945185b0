# Leave the response word, whose bits 6 to 3 hold the answer wait count, out
# of the command path's reset (its first assignment in the file)
0,/response_data   <= '0;/{//d}
