zero_thresholds
