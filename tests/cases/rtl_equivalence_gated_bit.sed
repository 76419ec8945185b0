# Invert bit 0 of the beat gains as the gated bank loads them
s/beat_gains <= {\(.*\)};/beat_gains <= {\1} ^ 20'h00001;/
