#!/usr/bin/env bash
# A session that never finishes
echo "OpenROAD stand-in, waiting"
exec sleep 60
