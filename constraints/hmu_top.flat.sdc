# hmu_top, both modes, flat timing with the partitions' own netlists (ps)

# partition register files
# Flattened, the partitions' fakeregfile_64x64 instances come under the top's
# derates, which name only the top's own macros. The register file has a
# typical view only, so it takes 10% as in the partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
