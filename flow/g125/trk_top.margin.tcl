# Margin recovery of release 1.5 in the spare stage: none. The grade's own
# stages close setup and hold at 8.0 ns, so the spare stage adds spares alone.
