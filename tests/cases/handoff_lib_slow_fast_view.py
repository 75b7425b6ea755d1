# expect: mean clock-to-output does not fall from SS to FF
# A fast view written in a session that had the slow libraries loaded as
# well, which gives it the slow clock-to-output.
slow = next(path for path in texts if path.endswith("_ss.lib"))
fast = next(path for path in texts if path.endswith("_ff.lib"))
texts[fast] = texts[slow]
