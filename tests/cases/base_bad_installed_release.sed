# The mark's first line names a release other than the one asked for
1s/^# [^ ]* from commit /# release-0.9 from commit /
