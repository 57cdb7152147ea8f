0001-rate-check-at-pair-write.patch
0002-word-gap-64.patch
