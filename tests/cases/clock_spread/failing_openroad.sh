#!/usr/bin/env bash
# A session that stops on an error before any figure
echo "OpenROAD stand-in, exiting on an error"
exit 1
