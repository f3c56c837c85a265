# Scoreboard whose return-ready register is 1 while the synchronized reset holds it, so that
# mret_ready rises with the raw rst_n, two edges before the level leaves reset
s/^      return_ready <= 1'b0;$/      return_ready <= 1'b1;/
