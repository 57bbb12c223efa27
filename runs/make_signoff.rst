==========================================
Run 11: make signoff from a clean checkout
==========================================

``make signoff`` was run in a fresh clone of commit 9d5cc69, with an empty
build folder. It built both levels from the RTL to GDS, ran the sign-off
command on each and then the project's checks and their negative targets.

    SIGNOFF PASS sic_stage: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Both levels came out as in runs 8 and 9, and their figures equal those in
runs/signoff.csv (the record check passed at both levels), so the build
repeats from committed files. Every own check passed. The target still
ended with a failure, for two faults of its own, both mended in the commit
that adds this record:

- The negative case ``missing`` of check-timing-negative did not fail,
  because the target handed the sign-off's parasitics to the negative runs
  as well, which overrode the missing file that the case names. The
  negative targets now run with their own inputs; run alone on the same
  layout, all eight cases fail as they must.
- The sign-off command ends with status 0 on SIGNOFF OPEN, so the target had
  not counted the top as failed. A level now counts only with SIGNOFF PASS,
  and with this layout the target fails on monowai_sic, as it must while the
  mutant bar is open.
