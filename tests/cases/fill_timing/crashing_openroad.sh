#!/usr/bin/env bash
# A session that dies on a segmentation fault
echo "OpenROAD stand-in, stopping on SIGSEGV"
kill -SEGV $$
