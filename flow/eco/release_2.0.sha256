20c49a002cb5921e6e37ac67d8ecb2f177ea7bd36ee3aca7b1ecae957d98f585  18_hold_eco.def
