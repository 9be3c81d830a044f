# ==============================================================================
# droute.tcl : detailed routing settings
# ==============================================================================

# Optimization passes of the detailed router. The first full run on the
# 284 um L left 59,645 violations after its first pass (30 minutes on 12
# threads, 45 GB at peak), and its second pass had covered a tenth of the
# die after 12 minutes. The router now stops after the first pass, so that
# the flow reaches a complete routed layout whose violations the sign-off's
# DRC counts, until routability is improved. The last pass is counted from
# zero and is run: 1 ran a second pass.
set droute_end_iteration 0
