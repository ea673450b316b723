# Compile level of the bench's test program

# Compile the largest root file, which holds the bench's test program as one
# coroutine of about 87,000 lines, at -O0 and without the precompiled header.
# At the default -Os it takes six minutes, and the design's files, which set
# the run time, keep the default.
bench_program := $(patsubst %.cpp,%.o,$(firstword $(shell ls -S $(VM_PREFIX)___024root__*.cpp)))
$(bench_program): private OPT_FAST := -O0
$(bench_program): private VK_PCH_I_FAST :=
