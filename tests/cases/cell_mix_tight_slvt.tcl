# An SLVT share of at most 1% of cells, below what repair has used.
set slvt_limit 1.0
