SHELL := /bin/bash
.DEFAULT_GOAL := tile-place
.DELETE_ON_ERROR:

# build/ is a plain folder in a fresh checkout
$(shell test -e build || mkdir build)

include flow/settings.mk
include flow/tile/tile.mk
-include flow/top/top.mk
