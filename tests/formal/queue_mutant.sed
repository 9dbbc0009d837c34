s/^module pss_egress_marker #(/module pss_egress_marker_mutant #(/

# Survivor 17 of the mutants run inverts '~filled[k]' in the push target of entry 2 alone.
/assign target = /s/(below_filled & ~filled\[k\])/(below_filled \& ((k == 2) ? filled[k] : ~filled[k]))/
