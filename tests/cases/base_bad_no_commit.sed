/^commit /d
