# expect: supply pin VDD_SENSOR is missing
# An abstract without the sensor supply, as write_abstract_lef gives for a
# supply net that has no pin in the database.
text = re.sub(r"^  PIN VDD_SENSOR\n.*?^  END VDD_SENSOR\n", "", text, flags=re.S | re.M)
