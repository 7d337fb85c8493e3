# LOCK STUDY
# Each line of the table is one channel, rule and seed; the run records on the
# lock phase and on pre-cursors quote the table that this target writes. A
# cursor marked p is a pre-cursor, and the main cursor follows the last of them.
STUDY_BUILD    = $(BUILD)/study
STUDY_CC      ?= gcc
STUDY_TRIALS  ?= 5000
STUDY_UNSEEDED_TRIALS ?= 1000
STUDY_SEEDS    = -4 -3 -2 -1 0 1 2 64 65
STUDY_CHANNELS = "0.02 1 0.75 0.5" "0.25 1 0.75 0.5" "0.02 1 -0.75 0.5" "0.02 1 0.45 -0.2 0.1 0.05" \
                 "0.25 1 0.45 -0.2 0.1 0.05" "0.02 1" "0.02 1 0.6 0.3 0.2 -0.1" "0.02 1 0.75 0.5 0.3" \
                 "0.02 1 0.75 0.75" "0.02 1 1.0" "0.02 1 1.2 0.3" "1.0 0.2" "0.004 0" \
                 "0.02 p0.3 1 0.45 -0.2 0.1 0.05" "0.25 p0.3 1 0.45 -0.2 0.1 0.05" "0.02 p0.2 p0.3 1 0.45 -0.2" \
                 "0.02 p0.3 1 0.75 0.5" "0.02 p0.4 1 0.45 -0.2 0.1 0.05" "0.02 p0.4 1 0.75 0.5" \
                 "0.02 p0.4 p0 p0 1 0.45 -0.2 0.1 0.05" "0.02 p0.55 1 0.45 -0.2 0.1 0.05" \
                 "0.02 p0.5 p0 p0 1 0.45 -0.2 0.1 0.05" "0.02 p0.75 1 0.45 -0.2 0.1 0.05" "0.02 p1.0 1 0.45 -0.2 0.1 0.05" \
                 "0.02 p-0.4 1 0.45 -0.2 0.1 0.05" "0.02 p-0.3 p0.4 1 0.45 -0.2"

.PHONY: lock-study

lock-study:
	mkdir -p $(STUDY_BUILD)
	$(STUDY_CC) -O2 -Wall -o $(STUDY_BUILD)/lock_study scripts/lock_study.c -lm
	for channel in $(STUDY_CHANNELS); do \
	  set -- $$channel; noise=$$1; shift; \
	  for rule in 10 11; do \
	    for seed in $(STUDY_SEEDS); do echo "$$noise $$rule $$seed $(STUDY_TRIALS) 11 $$*"; done; \
	    echo "$$noise $$rule u $(STUDY_UNSEEDED_TRIALS) 13 $$*"; \
	  done; \
	done > $(STUDY_BUILD)/cases.txt
	xargs -P $(THREADS) -L 1 sh -c 'NOISE=$$0 $(STUDY_BUILD)/lock_study "$$@"' < $(STUDY_BUILD)/cases.txt \
	  | sort -t'|' -k1,1 > $(STUDY_BUILD)/lock_study.txt
	test $$(wc -l < $(STUDY_BUILD)/lock_study.txt) -eq $$(wc -l < $(STUDY_BUILD)/cases.txt)
	@echo "lock study: $(STUDY_BUILD)/lock_study.txt"
