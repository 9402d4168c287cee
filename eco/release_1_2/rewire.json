{
 "rewires": [
  {
   "net": {
    "register": "u_ch0.u_core.cas_enable$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch0.u_core.u_deadline/cas_hold"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "cas_hold_gate_ch0",
     "type": "OR2x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.cas_enable$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch0.u_core.u_deadline/cas_hold"
      },
      "Y": {
       "new": "picker_cas_enable_ch0"
      }
     }
    }
   ],
   "output": "picker_cas_enable_ch0"
  },
  {
   "net": {
    "register": "u_ch0.u_core.g_rank[0].u_tracker.urgent_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch0.u_core.u_deadline/activate_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "urgent_first_gate_ch0_rank0",
     "type": "OR3x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.g_rank[0].u_tracker.urgent_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch0.u_core.u_deadline/activate_first"
      },
      "C": {
       "module_output": "u_ch0.u_core.u_deadline/arrival_urgent_hold[0]"
      },
      "Y": {
       "new": "picker_urgent_valid_ch0_rank0"
      }
     }
    }
   ],
   "output": "picker_urgent_valid_ch0_rank0"
  },
  {
   "net": {
    "register": "u_ch0.u_core.g_rank[1].u_tracker.urgent_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch0.u_core.u_deadline/activate_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "urgent_first_gate_ch0_rank1",
     "type": "OR3x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.g_rank[1].u_tracker.urgent_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch0.u_core.u_deadline/activate_first"
      },
      "C": {
       "module_output": "u_ch0.u_core.u_deadline/arrival_urgent_hold[1]"
      },
      "Y": {
       "new": "picker_urgent_valid_ch0_rank1"
      }
     }
    }
   ],
   "output": "picker_urgent_valid_ch0_rank1"
  },
  {
   "net": {
    "routed": "eco_command_offered_ch0_rank0"
   },
   "loads": {
    "fan_out_of": "u_ch0.u_core.u_deadline/activate_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "command_first_gate_ch0_rank0",
     "type": "OR3x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "routed": "eco_command_offered_ch0_rank0"
      },
      "B": {
       "module_output": "u_ch0.u_core.u_deadline/activate_first"
      },
      "C": {
       "module_output": "u_ch0.u_core.u_deadline/arrival_hold[0]"
      },
      "Y": {
       "new": "picker_command_valid_ch0_rank0"
      }
     }
    }
   ],
   "output": "picker_command_valid_ch0_rank0"
  },
  {
   "net": {
    "routed": "eco_command_offered_ch0_rank1"
   },
   "loads": {
    "fan_out_of": "u_ch0.u_core.u_deadline/activate_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "command_first_gate_ch0_rank1",
     "type": "OR3x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "routed": "eco_command_offered_ch0_rank1"
      },
      "B": {
       "module_output": "u_ch0.u_core.u_deadline/activate_first"
      },
      "C": {
       "module_output": "u_ch0.u_core.u_deadline/arrival_hold[1]"
      },
      "Y": {
       "new": "picker_command_valid_ch0_rank1"
      }
     }
    }
   ],
   "output": "picker_command_valid_ch0_rank1"
  },
  {
   "net": {
    "register": "u_ch0.u_core.g_rank[0].u_tracker.refresh_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch0.u_core.u_deadline/arrival_hold[0]"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "refresh_arrival_gate_ch0_rank0",
     "type": "OR2x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.g_rank[0].u_tracker.refresh_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch0.u_core.u_deadline/arrival_hold[0]"
      },
      "Y": {
       "new": "picker_refresh_valid_ch0_rank0"
      }
     }
    }
   ],
   "output": "picker_refresh_valid_ch0_rank0"
  },
  {
   "net": {
    "register": "u_ch0.u_core.g_rank[1].u_tracker.refresh_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch0.u_core.u_deadline/arrival_hold[1]"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "refresh_arrival_gate_ch0_rank1",
     "type": "OR2x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch0.u_core.g_rank[1].u_tracker.refresh_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch0.u_core.u_deadline/arrival_hold[1]"
      },
      "Y": {
       "new": "picker_refresh_valid_ch0_rank1"
      }
     }
    }
   ],
   "output": "picker_refresh_valid_ch0_rank1"
  },
  {
   "net": {
    "register": "u_ch0.u_core.drain$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch0.u_core.u_deadline/write_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "write_first_inverter_ch0",
     "type": "INVx2_ASAP7_75t_L",
     "pins": {
      "A": {
       "module_output": "u_ch0.u_core.u_deadline/write_first"
      },
      "Y": {
       "new": "picker_write_first_ch0"
      }
     }
    }
   ],
   "output": "picker_write_first_ch0"
  },
  {
   "net": {
    "register": "u_ch1.u_core.cas_enable$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch1.u_core.u_deadline/cas_hold"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "cas_hold_gate_ch1",
     "type": "OR2x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.cas_enable$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch1.u_core.u_deadline/cas_hold"
      },
      "Y": {
       "new": "picker_cas_enable_ch1"
      }
     }
    }
   ],
   "output": "picker_cas_enable_ch1"
  },
  {
   "net": {
    "register": "u_ch1.u_core.g_rank[0].u_tracker.urgent_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch1.u_core.u_deadline/activate_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "urgent_first_gate_ch1_rank0",
     "type": "OR3x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.g_rank[0].u_tracker.urgent_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch1.u_core.u_deadline/activate_first"
      },
      "C": {
       "module_output": "u_ch1.u_core.u_deadline/arrival_urgent_hold[0]"
      },
      "Y": {
       "new": "picker_urgent_valid_ch1_rank0"
      }
     }
    }
   ],
   "output": "picker_urgent_valid_ch1_rank0"
  },
  {
   "net": {
    "register": "u_ch1.u_core.g_rank[1].u_tracker.urgent_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch1.u_core.u_deadline/activate_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "urgent_first_gate_ch1_rank1",
     "type": "OR3x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.g_rank[1].u_tracker.urgent_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch1.u_core.u_deadline/activate_first"
      },
      "C": {
       "module_output": "u_ch1.u_core.u_deadline/arrival_urgent_hold[1]"
      },
      "Y": {
       "new": "picker_urgent_valid_ch1_rank1"
      }
     }
    }
   ],
   "output": "picker_urgent_valid_ch1_rank1"
  },
  {
   "net": {
    "routed": "eco_command_offered_ch1_rank0"
   },
   "loads": {
    "fan_out_of": "u_ch1.u_core.u_deadline/activate_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "command_first_gate_ch1_rank0",
     "type": "OR3x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "routed": "eco_command_offered_ch1_rank0"
      },
      "B": {
       "module_output": "u_ch1.u_core.u_deadline/activate_first"
      },
      "C": {
       "module_output": "u_ch1.u_core.u_deadline/arrival_hold[0]"
      },
      "Y": {
       "new": "picker_command_valid_ch1_rank0"
      }
     }
    }
   ],
   "output": "picker_command_valid_ch1_rank0"
  },
  {
   "net": {
    "routed": "eco_command_offered_ch1_rank1"
   },
   "loads": {
    "fan_out_of": "u_ch1.u_core.u_deadline/activate_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "command_first_gate_ch1_rank1",
     "type": "OR3x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "routed": "eco_command_offered_ch1_rank1"
      },
      "B": {
       "module_output": "u_ch1.u_core.u_deadline/activate_first"
      },
      "C": {
       "module_output": "u_ch1.u_core.u_deadline/arrival_hold[1]"
      },
      "Y": {
       "new": "picker_command_valid_ch1_rank1"
      }
     }
    }
   ],
   "output": "picker_command_valid_ch1_rank1"
  },
  {
   "net": {
    "register": "u_ch1.u_core.g_rank[0].u_tracker.refresh_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch1.u_core.u_deadline/arrival_hold[0]"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "refresh_arrival_gate_ch1_rank0",
     "type": "OR2x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.g_rank[0].u_tracker.refresh_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch1.u_core.u_deadline/arrival_hold[0]"
      },
      "Y": {
       "new": "picker_refresh_valid_ch1_rank0"
      }
     }
    }
   ],
   "output": "picker_refresh_valid_ch1_rank0"
  },
  {
   "net": {
    "register": "u_ch1.u_core.g_rank[1].u_tracker.refresh_valid$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch1.u_core.u_deadline/arrival_hold[1]"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "refresh_arrival_gate_ch1_rank1",
     "type": "OR2x2_ASAP7_75t_L",
     "pins": {
      "A": {
       "register": "u_ch1.u_core.g_rank[1].u_tracker.refresh_valid$_SDFF_PP0_",
       "pin": "QN"
      },
      "B": {
       "module_output": "u_ch1.u_core.u_deadline/arrival_hold[1]"
      },
      "Y": {
       "new": "picker_refresh_valid_ch1_rank1"
      }
     }
    }
   ],
   "output": "picker_refresh_valid_ch1_rank1"
  },
  {
   "net": {
    "register": "u_ch1.u_core.drain$_SDFF_PP0_",
    "pin": "QN"
   },
   "loads": {
    "fan_out_of": "u_ch1.u_core.u_deadline/write_first"
   },
   "keep_pins": [
    "SI"
   ],
   "cells": [
    {
     "name": "write_first_inverter_ch1",
     "type": "INVx2_ASAP7_75t_L",
     "pins": {
      "A": {
       "module_output": "u_ch1.u_core.u_deadline/write_first"
      },
      "Y": {
       "new": "picker_write_first_ch1"
      }
     }
    }
   ],
   "output": "picker_write_first_ch1"
  }
 ]
}
