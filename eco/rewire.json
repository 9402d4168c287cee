{
 "rewires": [
  {
   "net": {
    "register": "u_ch0.u_core.g_rank[0].u_tracker.command_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "entry_odd_gate_ch0_rank0",
     "type": "XOR2xp5_ASAP7_75t_R",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.g_rank[0].u_tracker.command[2]$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "register": "u_ch0.u_core.g_rank[0].u_tracker.command[1]$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "entry_odd_ch0_rank0"
      }
     }
    },
    {
     "name": "entry_cas_gate_ch0_rank0",
     "type": "NOR3xp33_ASAP7_75t_R",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.g_rank[0].u_tracker.command[3]$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "register": "u_ch0.u_core.g_rank[0].u_tracker.command[0]$_SDFF_PP0_",
       "pin": "QN"
      },
      "C": {
       "register": "u_ch0.u_core.u_picker.class_pick[10]$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "entry_cas_ch0_rank0"
      }
     }
    },
    {
     "name": "command_offered_gate_ch0_rank0",
     "type": "AO21x1_ASAP7_75t_R",
     "pins": {
      "A1": {
       "new": "entry_odd_ch0_rank0"
      },
      "A2": {
       "new": "entry_cas_ch0_rank0"
      },
      "B": {
       "register": "u_ch0.u_core.g_rank[0].u_tracker.command_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "command_offered_ch0_rank0"
      }
     }
    }
   ],
   "output": "command_offered_ch0_rank0"
  },
  {
   "net": {
    "register": "u_ch0.u_core.g_rank[1].u_tracker.command_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "entry_odd_gate_ch0_rank1",
     "type": "XOR2xp5_ASAP7_75t_R",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.g_rank[1].u_tracker.command[2]$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "register": "u_ch0.u_core.g_rank[1].u_tracker.command[1]$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "entry_odd_ch0_rank1"
      }
     }
    },
    {
     "name": "entry_cas_gate_ch0_rank1",
     "type": "NOR3xp33_ASAP7_75t_R",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.g_rank[1].u_tracker.command[3]$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "register": "u_ch0.u_core.g_rank[1].u_tracker.command[0]$_SDFF_PP0_",
       "pin": "QN"
      },
      "C": {
       "register": "u_ch0.u_core.u_picker.class_pick[10]$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "entry_cas_ch0_rank1"
      }
     }
    },
    {
     "name": "command_offered_gate_ch0_rank1",
     "type": "AO21x1_ASAP7_75t_R",
     "pins": {
      "A1": {
       "new": "entry_odd_ch0_rank1"
      },
      "A2": {
       "new": "entry_cas_ch0_rank1"
      },
      "B": {
       "register": "u_ch0.u_core.g_rank[1].u_tracker.command_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "command_offered_ch0_rank1"
      }
     }
    }
   ],
   "output": "command_offered_ch0_rank1"
  },
  {
   "net": {
    "register": "u_ch1.u_core.g_rank[0].u_tracker.command_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "entry_odd_gate_ch1_rank0",
     "type": "XOR2xp5_ASAP7_75t_R",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.g_rank[0].u_tracker.command[2]$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "register": "u_ch1.u_core.g_rank[0].u_tracker.command[1]$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "entry_odd_ch1_rank0"
      }
     }
    },
    {
     "name": "entry_cas_gate_ch1_rank0",
     "type": "NOR3xp33_ASAP7_75t_R",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.g_rank[0].u_tracker.command[3]$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "register": "u_ch1.u_core.g_rank[0].u_tracker.command[0]$_SDFF_PP0_",
       "pin": "QN"
      },
      "C": {
       "register": "u_ch1.u_core.u_picker.class_pick[10]$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "entry_cas_ch1_rank0"
      }
     }
    },
    {
     "name": "command_offered_gate_ch1_rank0",
     "type": "AO21x1_ASAP7_75t_R",
     "pins": {
      "A1": {
       "new": "entry_odd_ch1_rank0"
      },
      "A2": {
       "new": "entry_cas_ch1_rank0"
      },
      "B": {
       "register": "u_ch1.u_core.g_rank[0].u_tracker.command_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "command_offered_ch1_rank0"
      }
     }
    }
   ],
   "output": "command_offered_ch1_rank0"
  },
  {
   "net": {
    "register": "u_ch1.u_core.g_rank[1].u_tracker.command_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "entry_odd_gate_ch1_rank1",
     "type": "XOR2xp5_ASAP7_75t_R",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.g_rank[1].u_tracker.command[2]$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "register": "u_ch1.u_core.g_rank[1].u_tracker.command[1]$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "entry_odd_ch1_rank1"
      }
     }
    },
    {
     "name": "entry_cas_gate_ch1_rank1",
     "type": "NOR3xp33_ASAP7_75t_R",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.g_rank[1].u_tracker.command[3]$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "register": "u_ch1.u_core.g_rank[1].u_tracker.command[0]$_SDFF_PP0_",
       "pin": "QN"
      },
      "C": {
       "register": "u_ch1.u_core.u_picker.class_pick[10]$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "entry_cas_ch1_rank1"
      }
     }
    },
    {
     "name": "command_offered_gate_ch1_rank1",
     "type": "AO21x1_ASAP7_75t_R",
     "pins": {
      "A1": {
       "new": "entry_odd_ch1_rank1"
      },
      "A2": {
       "new": "entry_cas_ch1_rank1"
      },
      "B": {
       "register": "u_ch1.u_core.g_rank[1].u_tracker.command_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "Y": {
       "new": "command_offered_ch1_rank1"
      }
     }
    }
   ],
   "output": "command_offered_ch1_rank1"
  }
 ]
}