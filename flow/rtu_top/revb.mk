# Ray traversal unit top, revision B: the partitions' revision-B views and GDS
include $(PROJECT_DIR)/flow/rtu_top/config.mk

export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/flow/rtu_slice/views_revb/rtu_slice.lef \
  $(PROJECT_DIR)/build/flow/rtu_sched/views_revb/rtu_sched.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/flow/rtu_slice/views_revb/rtu_slice_slow.lib \
  $(PROJECT_DIR)/build/flow/rtu_sched/views_revb/rtu_sched_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PROJECT_DIR)/build/flow/rtu_slice/views_revb/rtu_slice_fast.lib \
  $(PROJECT_DIR)/build/flow/rtu_sched/views_revb/rtu_sched_fast.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/rtu_slice/results/asap7/rtu_slice/revb/6_final.gds \
  $(PROJECT_DIR)/build/flow/rtu_sched/results/asap7/rtu_sched/revb/6_final.gds
