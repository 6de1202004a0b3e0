# Build, self-test and case generation of the C model
BUILD := ../build/model
CASES := ../tests/cases
CC := gcc
CFLAGS := -O2 -std=c11 -Wall -Wextra

LIBRARY_SOURCES := ispr_tables.c ispr_predict.c ispr_transform.c ispr_candidate.c
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:%.c=$(BUILD)/%.o)
SETS := workload edges modes qp small

.PHONY: all test cases clean

all: $(BUILD)/libispr_model.a $(BUILD)/selftest $(BUILD)/gen_cases

$(BUILD):
	mkdir -p $(BUILD)

$(BUILD)/%.o: %.c ispr_model.h | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/libispr_model.a: $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/selftest: $(BUILD)/selftest.o $(BUILD)/libispr_model.a
	$(CC) $(CFLAGS) $^ -o $@

$(BUILD)/gen_cases: $(BUILD)/gen_cases.o $(BUILD)/libispr_model.a
	$(CC) $(CFLAGS) $^ -o $@

test: $(BUILD)/selftest
	$(BUILD)/selftest

cases: $(BUILD)/gen_cases
	for set in $(SETS); do $(BUILD)/gen_cases $$set $(CASES) || exit 1; done

clean:
	rm -rf $(BUILD)
