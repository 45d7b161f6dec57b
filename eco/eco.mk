# Accumulator change: the frozen sources stay as they are, and every patch in
# eco/ is applied to a copy of them in the build folder.

ECO_SRC = $(CURDIR)/build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

eco-sources:
	rm -rf build/eco/src.new
	mkdir -p build/eco/src.new
	cp -a rtl tb model tests build/eco/src.new/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -N --no-backup-if-mismatch -d build/eco/src.new < $$patch || exit 1; \
	done
	rm -rf build/eco/src
	mv build/eco/src.new build/eco/src
