# Rename det_ready in the block's LEF abstract
s/^  PIN det_ready$/  PIN det_rdy/
s/^  END det_ready$/  END det_rdy/
