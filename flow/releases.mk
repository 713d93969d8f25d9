.PHONY: releases
releases:
	@echo "releases: none defined"
