# Invert bit 0 of the error register whenever it is not saturated
s/error <= scaled\[15:0\];/error <= scaled[15:0] ^ 16'sh0001;/
