0001-rate-check-at-pair-write.patch
0002-word-gap-64.patch
0003-specification.patch
0004-model-and-vectors.patch
0005-unit-benches.patch
0006-top-bench.patch
