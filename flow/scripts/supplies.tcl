# Cells that placement and repair add get their supply nets now, not only in the final report.
global_connect
