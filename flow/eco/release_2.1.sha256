30ebc512f25815c843e6be415d2a42e65da7ed8e39dd6bd7e1a690360389b8f1  18_hold_eco.def
