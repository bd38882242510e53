# Margin recovery of release 1.6 in the spare stage: none. The release's own
# stages close setup and hold, so the spare stage adds spares alone.
