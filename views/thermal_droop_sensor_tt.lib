library (thermal_droop_sensor_TT) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  voltage_map (VDD_SENSOR, 0.7);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40, 160, 320");
    index_2 ("1.44, 5.76, 23.04, 46.08");
  }
  lu_table_template (sensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 40, 160, 320");
    index_2 ("5, 40, 160, 320");
  }
  type (sensor_bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (sensor_bus_10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_droop_sensor) {
    area : 195.0804;
    dont_touch : true;
    dont_use : true;
    /* The sensor's 0.28 mW from VDD_SENSOR is added per instance by the sign-off power table. */
    /* The view states no leakage of its own, so that the figure is not counted twice. */
    cell_leakage_power : 0;
    pg_pin (VDD_SENSOR) {
      voltage_name : VDD_SENSOR;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.80;
      max_transition : 320;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 0.60;
      max_transition : 320;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          index_1 ("5, 40, 160, 320");
          index_2 ("5, 40, 160, 320");
          values ( \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000" \
          );
        }
        fall_constraint (sensor_constraint) {
          index_1 ("5, 40, 160, 320");
          index_2 ("5, 40, 160, 320");
          values ( \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          index_1 ("5, 40, 160, 320");
          index_2 ("5, 40, 160, 320");
          values ( \
            "20, 20, 20, 20", \
            "20, 20, 20, 20", \
            "20, 20, 20, 20", \
            "20, 20, 20, 20" \
          );
        }
        fall_constraint (sensor_constraint) {
          index_1 ("5, 40, 160, 320");
          index_2 ("5, 40, 160, 320");
          values ( \
            "20, 20, 20, 20", \
            "20, 20, 20, 20", \
            "20, 20, 20, 20", \
            "20, 20, 20, 20" \
          );
        }
      }
    }
    bus (droop_threshold) {
      bus_type : sensor_bus_8;
      direction : input;
      capacitance : 0.60;
      max_transition : 320;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          index_1 ("5, 40, 160, 320");
          index_2 ("5, 40, 160, 320");
          values ( \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000" \
          );
        }
        fall_constraint (sensor_constraint) {
          index_1 ("5, 40, 160, 320");
          index_2 ("5, 40, 160, 320");
          values ( \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000", \
            "1000, 1000, 1000, 1000" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          index_1 ("5, 40, 160, 320");
          index_2 ("5, 40, 160, 320");
          values ( \
            "20, 20, 20, 20", \
            "20, 20, 20, 20", \
            "20, 20, 20, 20", \
            "20, 20, 20, 20" \
          );
        }
        fall_constraint (sensor_constraint) {
          index_1 ("5, 40, 160, 320");
          index_2 ("5, 40, 160, 320");
          values ( \
            "20, 20, 20, 20", \
            "20, 20, 20, 20", \
            "20, 20, 20, 20", \
            "20, 20, 20, 20" \
          );
        }
      }
    }
    bus (temp_code) {
      bus_type : sensor_bus_10;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800" \
          );
        }
        rise_transition (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126" \
          );
        }
        cell_fall (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800" \
          );
        }
        fall_transition (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126" \
          );
        }
      }
    }
    pin (droop) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800" \
          );
        }
        rise_transition (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126" \
          );
        }
        cell_fall (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800" \
          );
        }
        fall_transition (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126" \
          );
        }
      }
    }
    pin (valid) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800" \
          );
        }
        rise_transition (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126" \
          );
        }
        cell_fall (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800", \
            "1745, 1755, 1780, 1800" \
          );
        }
        fall_transition (sensor_delay) {
          index_1 ("5, 40, 160, 320");
          index_2 ("1.44, 5.76, 23.04, 46.08");
          values ( \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126", \
            "20, 32, 72, 126" \
          );
        }
      }
    }
  }
}
