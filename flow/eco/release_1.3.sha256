c4226151f534ef9cbdbab0920c0f75672ae115d5d9eda143662fdca453f4f58f  18_hold_eco.def
