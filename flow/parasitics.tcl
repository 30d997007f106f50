set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_db $build/$::env(STAGE_INPUT).odb

# ASAP7's rules hold a single model, which every corner takes
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(STAGE_INPUT)_[string tolower $corner].spef
