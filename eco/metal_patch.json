{
  "registers": {
    "new": ["u_core.u_ring.status_valid"],
    "changed": ["u_core.u_ring.ring_out", "u_core.u_ring.data_shift", "u_core.u_ring.cfg_request",
                "u_core.u_ring.cfg_bundle"],
    "removed": []
  },
  "outputs": {"changed": []},
  "cells": [
    {"name": "u_core.u_ring.status_valid$_DFF_PN0_", "master": "sg13g2_dfrbpq_1", "register": "u_core.u_ring.status_valid",
     "pins": {"CLK": {"base": "u_core.ring_clock"}, "RESET_B": {"base": "u_core.u_ring.ring_rst_n"},
              "D": {"new": "eco_status_valid_next"}, "Q": {"new": "u_core.u_ring.status_valid"}}},
    {"name": "eco_status_hold", "master": "sg13g2_nor2_1", "register": null,
     "pins": {"A": {"new": "u_core.u_ring.status_valid"}, "B": {"base": "u_core.u_ring.status_ack"},
              "Y": {"new": "eco_status_hold_n"}}},
    {"name": "eco_status_next", "master": "sg13g2_nor2_1", "register": null,
     "pins": {"A": {"base": "u_core.u_ring.control[0]"}, "B": {"new": "eco_status_hold_n"},
              "Y": {"new": "eco_status_valid_next"}}},
    {"name": "eco_status_stale", "master": "sg13g2_inv_1", "register": null,
     "pins": {"A": {"new": "u_core.u_ring.status_valid"}, "Y": {"new": "eco_status_stale"}}},
    {"name": "eco_address_mask", "master": "sg13g2_a21oi_1", "register": null,
     "pins": {"A1": {"new": "eco_status_stale"}, "A2": {"base": "u_core.u_ring.address[3]"},
              "B1": {"base": "u_core.u_ring.address[5]"}, "Y": {"new": "eco_read_address_n"}}},
    {"name": "eco_address_high", "master": "sg13g2_inv_1", "register": null,
     "pins": {"A": {"new": "eco_read_address_n"}, "Y": {"new": "eco_read_address"}}},
    {"name": "eco_revision_read", "master": "sg13g2_nor4_1", "register": null,
     "pins": {"A": {"base": "_05090_"}, "B": {"base": "_11654_"}, "C": {"base": "_11661_"}, "D": {"base": "_11675_"},
              "Y": {"new": "eco_revision_read"}}},
    {"name": "eco_revision_first", "master": "sg13g2_a21oi_1", "register": null,
     "pins": {"A1": {"new": "eco_revision_read"}, "A2": {"base": "_11655_"}, "B1": {"const": 0},
              "Y": {"new": "eco_revision_first_n"}}},
    {"name": "eco_revision_bit0", "master": "sg13g2_mux2_1", "register": null,
     "pins": {"S": {"new": "eco_revision_first_n"}, "A0": {"const": 0}, "A1": {"base": "u_core.u_ring.out_bit"},
              "X": {"new": "eco_out_bit"}}},
    {"name": "eco_revision_bit1", "master": "sg13g2_mux2_1", "register": null,
     "pins": {"S": {"new": "eco_revision_first_n"}, "A0": {"new": "eco_revision_read"}, "A1": {"base": "_01553_"},
              "X": {"new": "eco_shift_first"}}},
    {"name": "eco_cfg_idle", "master": "sg13g2_nor2_1", "register": null,
     "pins": {"A": {"base": "u_core.u_ring.control[0]"}, "B": {"base": "u_core.u_ring.cfg_ack_sync"},
              "Y": {"new": "eco_cfg_idle"}}},
    {"name": "eco_cfg_hold", "master": "sg13g2_inv_1", "register": null,
     "pins": {"A": {"new": "eco_cfg_idle"}, "Y": {"new": "eco_cfg_hold"}}}
  ],
  "rewires": [
    {"instance": "_30020_", "pin": "B", "old": {"base": "u_core.u_ring.address[5]"}, "new": {"new": "eco_read_address"}},
    {"instance": "_30031_", "pin": "B", "old": {"base": "u_core.u_ring.address[5]"}, "new": {"new": "eco_read_address"}},
    {"instance": "u_core.u_ring.ring_out$_DFF_PN0_", "pin": "D", "old": {"base": "u_core.u_ring.out_bit"}, "new": {"new": "eco_out_bit"}},
    {"instance": "u_core.u_ring.data_shift[0]$_DFFE_PN0P_", "pin": "D", "old": {"base": "_01553_"}, "new": {"new": "eco_shift_first"}},
    {"instance": "_40133_", "pin": "A", "old": {"base": "u_core.u_ring.cfg_ack_sync"}, "new": {"new": "eco_cfg_hold"}},
    {"instance": "_36447_", "pin": "B", "old": {"base": "u_core.u_ring.cfg_ack_sync"}, "new": {"new": "eco_cfg_hold"}}
  ],
  "unloaded_base_cells": []
}
