dests,len_min,len_max,fence_every,start,seed,rate_pct,messages_per_batch,error
1,1,1,1,after1,1,41.775,1.0,
1,1,1,1,after1,2,41.783,1.0,
1,1,1,1,after1,3,41.775,1.0,
1,1,1,1,after1,4,41.783,1.0,
1,1,1,1,after1,5,41.783,1.0,
1,1,1,1,after1,6,41.783,1.0,
1,1,1,1,after8,1,46.992,1.0,
1,1,1,1,after8,2,46.992,1.0,
1,1,1,1,after8,3,46.992,1.0,
1,1,1,1,after8,4,46.992,1.0,
1,1,1,1,after8,5,46.992,1.0,
1,1,1,1,after8,6,46.992,1.0,
1,1,1,1,reset,1,41.775,1.0,
1,1,1,1,reset,2,41.783,1.0,
1,1,1,1,reset,3,41.775,1.0,
1,1,1,1,reset,4,41.783,1.0,
1,1,1,1,reset,5,41.783,1.0,
1,1,1,1,reset,6,41.783,1.0,
1,1,1,8,after1,1,100.0,8.0,
1,1,1,8,after1,2,100.0,8.0,
1,1,1,8,after1,3,100.0,8.0,
1,1,1,8,after1,4,100.0,8.0,
1,1,1,8,after1,5,100.0,8.0,
1,1,1,8,after1,6,100.0,8.0,
1,1,1,8,after8,1,69.608,3.664,
1,1,1,8,after8,2,69.6,3.664,
1,1,1,8,after8,3,69.608,3.664,
1,1,1,8,after8,4,69.608,3.664,
1,1,1,8,after8,5,69.6,3.664,
1,1,1,8,after8,6,69.6,3.664,
1,1,1,8,reset,1,100.0,7.999,
1,1,1,8,reset,2,100.0,7.999,
1,1,1,8,reset,3,100.0,7.999,
1,1,1,8,reset,4,100.0,7.999,
1,1,1,8,reset,5,100.0,7.999,
1,1,1,8,reset,6,100.0,7.999,
1,1,1,32,after1,1,100.0,15.999,
1,1,1,32,after1,2,100.0,15.999,
1,1,1,32,after1,3,100.0,15.999,
1,1,1,32,after1,4,100.0,15.999,
1,1,1,32,after1,5,100.0,15.999,
1,1,1,32,after1,6,100.0,15.999,
1,1,1,32,after8,1,100.0,11.292,
1,1,1,32,after8,2,97.175,6.716,
1,1,1,32,after8,3,100.0,11.292,
1,1,1,32,after8,4,97.175,6.716,
1,1,1,32,after8,5,97.175,6.716,
1,1,1,32,after8,6,97.175,6.716,
1,1,1,32,reset,1,100.0,15.999,
1,1,1,32,reset,2,100.0,15.999,
1,1,1,32,reset,3,100.0,15.999,
1,1,1,32,reset,4,100.0,15.999,
1,1,1,32,reset,5,100.0,15.999,
1,1,1,32,reset,6,100.0,15.999,
1,1,2,8,after1,1,93.333,5.479,
1,1,2,8,after1,2,91.508,5.263,
1,1,2,8,after1,3,91.9,5.332,
1,1,2,8,after1,4,91.758,5.272,
1,1,2,8,after1,5,91.842,5.248,
1,1,2,8,after1,6,91.5,5.275,
1,1,2,8,after8,1,93.317,3.906,
1,1,2,8,after8,2,91.583,3.791,
1,1,2,8,after8,3,92.142,3.749,
1,1,2,8,after8,4,92.0,3.787,
1,1,2,8,after8,5,91.133,3.689,
1,1,2,8,after8,6,91.708,3.754,
1,1,2,8,reset,1,92.892,4.352,
1,1,2,8,reset,2,92.367,4.217,
1,1,2,8,reset,3,92.133,4.249,
1,1,2,8,reset,4,92.742,4.365,
1,1,2,8,reset,5,92.65,4.293,
1,1,2,8,reset,6,92.217,4.185,
1,1,3,6,after1,1,93.108,4.446,
1,1,3,6,after1,2,92.808,4.46,
1,1,3,6,after1,3,93.675,4.501,
1,1,3,6,after1,4,92.125,4.392,
1,1,3,6,after1,5,93.867,4.54,
1,1,3,6,after1,6,93.117,4.403,
1,1,3,6,after8,1,91.725,3.196,
1,1,3,6,after8,2,92.825,3.277,
1,1,3,6,after8,3,91.992,3.171,
1,1,3,6,after8,4,92.35,3.218,
1,1,3,6,after8,5,91.292,3.192,
1,1,3,6,after8,6,92.825,3.258,
1,1,3,6,reset,1,92.392,3.525,
1,1,3,6,reset,2,92.358,3.455,
1,1,3,6,reset,3,93.192,3.593,
1,1,3,6,reset,4,91.808,3.47,
1,1,3,6,reset,5,93.142,3.554,
1,1,3,6,reset,6,91.242,3.533,
1,1,8,1,after1,1,79.917,1.0,
1,1,8,1,after1,2,80.217,1.0,
1,1,8,1,after1,3,80.092,1.0,
1,1,8,1,after1,4,79.625,1.0,
1,1,8,1,after1,5,80.292,1.0,
1,1,8,1,after1,6,79.558,1.0,
1,1,8,1,after8,1,79.775,1.0,
1,1,8,1,after8,2,79.95,1.0,
1,1,8,1,after8,3,79.258,1.0,
1,1,8,1,after8,4,79.792,1.0,
1,1,8,1,after8,5,79.492,1.0,
1,1,8,1,after8,6,80.825,1.0,
1,1,8,1,reset,1,79.825,1.0,
1,1,8,1,reset,2,80.05,1.0,
1,1,8,1,reset,3,80.367,1.0,
1,1,8,1,reset,4,79.667,1.0,
1,1,8,1,reset,5,81.183,1.0,
1,1,8,1,reset,6,79.3,1.0,
1,1,8,2,after1,1,96.408,1.954,
1,1,8,2,after1,2,95.642,1.942,
1,1,8,2,after1,3,95.925,1.962,
1,1,8,2,after1,4,95.892,1.947,
1,1,8,2,after1,5,95.35,1.95,
1,1,8,2,after1,6,96.575,1.947,
1,1,8,2,after8,1,96.383,1.933,
1,1,8,2,after8,2,95.65,1.92,
1,1,8,2,after8,3,95.592,1.927,
1,1,8,2,after8,4,95.725,1.912,
1,1,8,2,after8,5,95.475,1.932,
1,1,8,2,after8,6,96.333,1.922,
1,1,8,2,reset,1,96.533,1.902,
1,1,8,2,reset,2,95.533,1.878,
1,1,8,2,reset,3,95.792,1.915,
1,1,8,2,reset,4,96.175,1.908,
1,1,8,2,reset,5,95.858,1.901,
1,1,8,2,reset,6,95.858,1.893,
1,1,8,4,after1,1,97.317,3.174,
1,1,8,4,after1,2,96.792,3.145,
1,1,8,4,after1,3,96.667,3.112,
1,1,8,4,after1,4,97.042,3.124,
1,1,8,4,after1,5,96.975,3.136,
1,1,8,4,after1,6,96.975,3.098,
1,1,8,4,after8,1,97.433,2.296,
1,1,8,4,after8,2,96.683,2.276,
1,1,8,4,after8,3,96.825,2.257,
1,1,8,4,after8,4,97.225,2.27,
1,1,8,4,after8,5,97.217,2.273,
1,1,8,4,after8,6,97.333,2.264,
1,1,8,4,reset,1,96.842,2.388,
1,1,8,4,reset,2,96.35,2.334,
1,1,8,4,reset,3,96.892,2.311,
1,1,8,4,reset,4,96.758,2.363,
1,1,8,4,reset,5,96.708,2.322,
1,1,8,4,reset,6,97.058,2.4,
1,1,8,6,after1,1,99.925,4.289,
1,1,8,6,after1,2,99.492,4.294,
1,1,8,6,after1,3,99.458,4.263,
1,1,8,6,after1,4,99.925,4.263,
1,1,8,6,after1,5,99.933,4.3,
1,1,8,6,after1,6,99.733,4.275,
1,1,8,6,after8,1,99.675,2.522,
1,1,8,6,after8,2,99.417,2.551,
1,1,8,6,after8,3,99.617,2.553,
1,1,8,6,after8,4,99.558,2.577,
1,1,8,6,after8,5,99.617,2.572,
1,1,8,6,after8,6,99.792,2.584,
1,1,8,6,reset,1,99.825,2.777,
1,1,8,6,reset,2,99.808,2.803,
1,1,8,6,reset,3,99.567,2.781,
1,1,8,6,reset,4,99.45,2.81,
1,1,8,6,reset,5,99.842,2.743,
1,1,8,6,reset,6,99.125,2.726,
1,1,8,8,after1,1,100.0,5.129,
1,1,8,8,after1,2,99.967,5.159,
1,1,8,8,after1,3,99.992,5.175,
1,1,8,8,after1,4,99.925,5.172,
1,1,8,8,after1,5,99.892,5.185,
1,1,8,8,after1,6,99.983,5.189,
1,1,8,8,after8,1,100.0,2.695,
1,1,8,8,after8,2,99.958,2.694,
1,1,8,8,after8,3,99.975,2.738,
1,1,8,8,after8,4,99.967,2.735,
1,1,8,8,after8,5,99.95,2.716,
1,1,8,8,after8,6,100.0,2.741,
1,1,8,8,reset,1,99.942,3.021,
1,1,8,8,reset,2,99.942,2.978,
1,1,8,8,reset,3,100.0,2.967,
1,1,8,8,reset,4,99.983,3.088,
1,1,8,8,reset,5,99.958,3.013,
1,1,8,8,reset,6,100.0,3.068,
1,2,2,12,after1,1,93.992,5.988,
1,2,2,12,after1,2,93.983,5.972,
1,2,2,12,after1,3,93.992,5.988,
1,2,2,12,after1,4,93.992,5.988,
1,2,2,12,after1,5,93.983,5.972,
1,2,2,12,after1,6,93.983,5.972,
1,2,2,12,after8,1,93.983,3.58,
1,2,2,12,after8,2,93.975,3.598,
1,2,2,12,after8,3,93.975,3.58,
1,2,2,12,after8,4,93.983,3.576,
1,2,2,12,after8,5,93.975,3.598,
1,2,2,12,after8,6,93.975,3.598,
1,2,2,12,reset,1,93.975,4.01,
1,2,2,12,reset,2,93.983,4.01,
1,2,2,12,reset,3,93.975,4.01,
1,2,2,12,reset,4,93.983,4.01,
1,2,2,12,reset,5,93.983,4.01,
1,2,2,12,reset,6,93.983,4.01,
1,2,2,20,after1,1,98.458,5.648,
1,2,2,20,after1,2,98.458,5.648,
1,2,2,20,after1,3,98.458,5.648,
1,2,2,20,after1,4,98.458,5.648,
1,2,2,20,after1,5,98.458,5.648,
1,2,2,20,after1,6,98.458,5.648,
1,2,2,20,after8,1,100.0,5.15,
1,2,2,20,after8,2,98.458,4.283,
1,2,2,20,after8,3,98.5,4.38,
1,2,2,20,after8,4,98.458,4.283,
1,2,2,20,after8,5,98.458,4.283,
1,2,2,20,after8,6,98.458,4.283,
1,2,2,20,reset,1,98.458,5.01,
1,2,2,20,reset,2,98.458,5.01,
1,2,2,20,reset,3,98.458,5.01,
1,2,2,20,reset,4,98.458,5.01,
1,2,2,20,reset,5,98.458,5.01,
1,2,2,20,reset,6,98.458,5.01,
1,4,4,6,after1,1,93.992,3.609,
1,4,4,6,after1,2,93.992,3.594,
1,4,4,6,after1,3,93.983,3.604,
1,4,4,6,after1,4,93.992,3.594,
1,4,4,6,after1,5,93.992,3.594,
1,4,4,6,after1,6,93.992,3.594,
1,4,4,6,after8,1,93.992,2.01,
1,4,4,6,after8,2,93.975,2.006,
1,4,4,6,after8,3,93.992,2.01,
1,4,4,6,after8,4,93.983,2.006,
1,4,4,6,after8,5,93.983,2.018,
1,4,4,6,after8,6,93.975,2.006,
1,4,4,6,reset,1,93.983,2.065,
1,4,4,6,reset,2,93.983,2.073,
1,4,4,6,reset,3,93.983,2.065,
1,4,4,6,reset,4,93.983,2.078,
1,4,4,6,reset,5,93.983,2.073,
1,4,4,6,reset,6,93.983,2.073,
1,4,4,10,after1,1,98.458,4.829,
1,4,4,10,after1,2,98.458,4.843,
1,4,4,10,after1,3,98.458,4.782,
1,4,4,10,after1,4,98.467,4.826,
1,4,4,10,after1,5,98.458,4.846,
1,4,4,10,after1,6,98.458,4.865,
1,4,4,10,after8,1,98.467,2.409,
1,4,4,10,after8,2,98.467,2.415,
1,4,4,10,after8,3,98.458,2.41,
1,4,4,10,after8,4,98.458,2.388,
1,4,4,10,after8,5,98.458,2.416,
1,4,4,10,after8,6,98.467,2.415,
1,4,4,10,reset,1,98.483,2.581,
1,4,4,10,reset,2,98.458,2.522,
1,4,4,10,reset,3,98.467,2.565,
1,4,4,10,reset,4,98.458,2.539,
1,4,4,10,reset,5,98.458,2.522,
1,4,4,10,reset,6,98.458,2.522,
1,5,5,10,after1,1,100.0,5.955,
1,5,5,10,after1,2,100.0,5.947,
1,5,5,10,after1,3,100.0,5.955,
1,5,5,10,after1,4,100.0,5.947,
1,5,5,10,after1,5,100.0,5.955,
1,5,5,10,after1,6,100.0,5.947,
1,5,5,10,after8,1,98.067,2.362,
1,5,5,10,after8,2,100.0,2.833,
1,5,5,10,after8,3,98.067,2.362,
1,5,5,10,after8,4,100.0,2.833,
1,5,5,10,after8,5,100.0,2.836,
1,5,5,10,after8,6,100.0,2.836,
1,5,5,10,reset,1,98.075,2.515,
1,5,5,10,reset,2,98.067,2.518,
1,5,5,10,reset,3,98.075,2.515,
1,5,5,10,reset,4,100.0,3.248,
1,5,5,10,reset,5,98.075,2.518,
1,5,5,10,reset,6,98.067,2.518,
1,8,8,3,after1,1,90.525,2.27,
1,8,8,3,after1,2,90.517,2.27,
1,8,8,3,after1,3,90.525,2.27,
1,8,8,3,after1,4,90.517,2.27,
1,8,8,3,after1,5,90.517,2.27,
1,8,8,3,after1,6,90.517,2.27,
1,8,8,3,after8,1,90.5,1.5,
1,8,8,3,after8,2,90.492,1.5,
1,8,8,3,after8,3,90.5,1.5,
1,8,8,3,after8,4,90.5,1.5,
1,8,8,3,after8,5,90.492,1.5,
1,8,8,3,after8,6,90.492,1.5,
1,8,8,3,reset,1,90.517,1.501,
1,8,8,3,reset,2,90.525,1.501,
1,8,8,3,reset,3,90.517,1.501,
1,8,8,3,reset,4,90.525,1.501,
1,8,8,3,reset,5,90.525,1.501,
1,8,8,3,reset,6,90.525,1.501,
2,1,1,1,after1,1,64.833,1.0,
2,1,1,1,after1,2,64.258,1.0,
2,1,1,1,after1,3,65.275,1.0,
2,1,1,1,after1,4,65.117,1.0,
2,1,1,1,after1,5,65.525,1.0,
2,1,1,1,after1,6,65.367,1.0,
2,1,1,1,after8,1,64.533,1.0,
2,1,1,1,after8,2,65.617,1.0,
2,1,1,1,after8,3,65.208,1.0,
2,1,1,1,after8,4,64.642,1.0,
2,1,1,1,after8,5,64.65,1.0,
2,1,1,1,after8,6,65.042,1.0,
2,1,1,1,reset,1,65.325,1.0,
2,1,1,1,reset,2,64.333,1.0,
2,1,1,1,reset,3,64.892,1.0,
2,1,1,1,reset,4,65.467,1.0,
2,1,1,1,reset,5,64.8,1.0,
2,1,1,1,reset,6,65.425,1.0,
2,1,1,2,after1,1,78.692,1.341,
2,1,1,2,after1,2,78.683,1.335,
2,1,1,2,after1,3,78.183,1.336,
2,1,1,2,after1,4,78.675,1.325,
2,1,1,2,after1,5,78.3,1.33,
2,1,1,2,after1,6,78.417,1.321,
2,1,1,2,after8,1,78.808,1.338,
2,1,1,2,after8,2,79.283,1.34,
2,1,1,2,after8,3,78.65,1.335,
2,1,1,2,after8,4,77.917,1.318,
2,1,1,2,after8,5,78.65,1.334,
2,1,1,2,after8,6,78.525,1.329,
2,1,1,2,reset,1,78.258,1.338,
2,1,1,2,reset,2,77.692,1.338,
2,1,1,2,reset,3,78.625,1.337,
2,1,1,2,reset,4,78.867,1.329,
2,1,1,2,reset,5,78.033,1.325,
2,1,1,2,reset,6,78.142,1.321,
2,1,1,3,after1,1,85.542,1.714,
2,1,1,3,after1,2,85.55,1.714,
2,1,1,3,after1,3,85.633,1.715,
2,1,1,3,after1,4,85.183,1.708,
2,1,1,3,after1,5,85.592,1.71,
2,1,1,3,after1,6,85.242,1.7,
2,1,1,3,after8,1,84.992,1.68,
2,1,1,3,after8,2,85.342,1.68,
2,1,1,3,after8,3,86.033,1.684,
2,1,1,3,after8,4,85.192,1.678,
2,1,1,3,after8,5,85.55,1.686,
2,1,1,3,after8,6,86.242,1.678,
2,1,1,3,reset,1,85.517,1.713,
2,1,1,3,reset,2,85.325,1.713,
2,1,1,3,reset,3,86.058,1.717,
2,1,1,3,reset,4,85.667,1.703,
2,1,1,3,reset,5,85.933,1.714,
2,1,1,3,reset,6,85.142,1.707,
2,1,1,4,after1,1,90.6,2.123,
2,1,1,4,after1,2,89.9,2.118,
2,1,1,4,after1,3,89.492,2.109,
2,1,1,4,after1,4,90.383,2.11,
2,1,1,4,after1,5,89.45,2.108,
2,1,1,4,after1,6,89.808,2.108,
2,1,1,4,after8,1,90.225,2.057,
2,1,1,4,after8,2,90.083,2.058,
2,1,1,4,after8,3,91.267,2.058,
2,1,1,4,after8,4,90.425,2.055,
2,1,1,4,after8,5,90.008,2.051,
2,1,1,4,after8,6,90.45,2.035,
2,1,1,4,reset,1,90.8,2.127,
2,1,1,4,reset,2,90.258,2.116,
2,1,1,4,reset,3,90.242,2.107,
2,1,1,4,reset,4,90.358,2.098,
2,1,1,4,reset,5,89.933,2.109,
2,1,1,4,reset,6,89.617,2.111,
2,1,1,5,after1,1,94.525,2.544,
2,1,1,5,after1,2,94.3,2.539,
2,1,1,5,after1,3,94.517,2.532,
2,1,1,5,after1,4,94.592,2.537,
2,1,1,5,after1,5,94.358,2.542,
2,1,1,5,after1,6,93.75,2.526,
2,1,1,5,after8,1,94.925,2.429,
2,1,1,5,after8,2,94.175,2.408,
2,1,1,5,after8,3,94.117,2.419,
2,1,1,5,after8,4,94.808,2.424,
2,1,1,5,after8,5,94.625,2.42,
2,1,1,5,after8,6,94.4,2.437,
2,1,1,5,reset,1,94.817,2.545,
2,1,1,5,reset,2,94.142,2.534,
2,1,1,5,reset,3,94.708,2.53,
2,1,1,5,reset,4,94.567,2.524,
2,1,1,5,reset,5,94.967,2.551,
2,1,1,5,reset,6,94.092,2.526,
2,1,1,6,after1,1,99.492,3.018,
2,1,1,6,after1,2,99.808,3.019,
2,1,1,6,after1,3,99.808,3.008,
2,1,1,6,after1,4,99.925,3.006,
2,1,1,6,after1,5,99.567,3.011,
2,1,1,6,after1,6,99.458,3.017,
2,1,1,6,after8,1,99.192,2.851,
2,1,1,6,after8,2,100.0,2.864,
2,1,1,6,after8,3,99.617,2.85,
2,1,1,6,after8,4,99.942,2.846,
2,1,1,6,after8,5,99.358,2.851,
2,1,1,6,after8,6,99.775,2.854,
2,1,1,6,reset,1,99.6,3.016,
2,1,1,6,reset,2,99.808,3.016,
2,1,1,6,reset,3,99.717,3.009,
2,1,1,6,reset,4,99.7,3.009,
2,1,1,6,reset,5,99.192,3.011,
2,1,1,6,reset,6,99.425,3.018,
16,1,1,1,after1,1,75.117,1.0,
16,1,1,1,after1,2,75.142,1.0,
16,1,1,1,after1,3,75.142,1.0,
16,1,1,1,after1,4,75.117,1.0,
16,1,1,1,after1,5,75.133,1.0,
16,1,1,1,after1,6,75.125,1.0,
16,1,1,1,after8,1,75.133,1.0,
16,1,1,1,after8,2,75.125,1.0,
16,1,1,1,after8,3,75.142,1.0,
16,1,1,1,after8,4,75.125,1.0,
16,1,1,1,after8,5,75.142,1.0,
16,1,1,1,after8,6,75.133,1.0,
16,1,1,1,reset,1,75.033,1.0,
16,1,1,1,reset,2,75.142,1.0,
16,1,1,1,reset,3,75.1,1.0,
16,1,1,1,reset,4,75.125,1.0,
16,1,1,1,reset,5,75.142,1.0,
16,1,1,1,reset,6,75.158,1.0,
16,1,1,2,after1,1,91.892,1.036,
16,1,1,2,after1,2,91.8,1.033,
16,1,1,2,after1,3,91.717,1.029,
16,1,1,2,after1,4,91.8,1.033,
16,1,1,2,after1,5,91.817,1.032,
16,1,1,2,after1,6,91.725,1.028,
16,1,1,2,after8,1,91.708,1.032,
16,1,1,2,after8,2,91.758,1.032,
16,1,1,2,after8,3,91.775,1.033,
16,1,1,2,after8,4,91.7,1.027,
16,1,1,2,after8,5,91.733,1.032,
16,1,1,2,after8,6,91.775,1.035,
16,1,1,2,reset,1,91.85,1.035,
16,1,1,2,reset,2,91.775,1.032,
16,1,1,2,reset,3,91.708,1.029,
16,1,1,2,reset,4,91.8,1.034,
16,1,1,2,reset,5,91.692,1.031,
16,1,1,2,reset,6,91.708,1.028,
16,1,1,3,after1,1,97.867,1.066,
16,1,1,3,after1,2,97.442,1.062,
16,1,1,3,after1,3,97.5,1.062,
16,1,1,3,after1,4,97.442,1.063,
16,1,1,3,after1,5,97.35,1.062,
16,1,1,3,after1,6,97.317,1.059,
16,1,1,3,after8,1,97.183,1.06,
16,1,1,3,after8,2,97.292,1.062,
16,1,1,3,after8,3,97.65,1.066,
16,1,1,3,after8,4,97.408,1.062,
16,1,1,3,after8,5,97.217,1.06,
16,1,1,3,after8,6,97.375,1.065,
16,1,1,3,reset,1,97.7,1.063,
16,1,1,3,reset,2,97.575,1.063,
16,1,1,3,reset,3,97.35,1.062,
16,1,1,3,reset,4,97.35,1.062,
16,1,1,3,reset,5,97.292,1.061,
16,1,1,3,reset,6,97.275,1.059,
17,1,1,64,after1,1,99.992,3.751,
17,1,1,64,after1,2,100.0,3.766,
17,1,1,64,after1,3,100.0,3.784,
17,1,1,64,after1,4,100.0,3.782,
17,1,1,64,after1,5,100.0,3.785,
17,1,1,64,after1,6,100.0,3.749,
17,1,1,64,after8,1,100.0,3.523,
17,1,1,64,after8,2,100.0,3.509,
17,1,1,64,after8,3,100.0,3.489,
17,1,1,64,after8,4,100.0,3.501,
17,1,1,64,after8,5,100.0,3.526,
17,1,1,64,after8,6,100.0,3.484,
17,1,1,64,reset,1,100.0,3.752,
17,1,1,64,reset,2,100.0,3.772,
17,1,1,64,reset,3,100.0,3.776,
17,1,1,64,reset,4,100.0,3.799,
17,1,1,64,reset,5,100.0,3.79,
17,1,1,64,reset,6,100.0,3.752,
17,1,1,96,after1,1,100.0,5.622,
17,1,1,96,after1,2,100.0,5.627,
17,1,1,96,after1,3,100.0,5.642,
17,1,1,96,after1,4,100.0,5.634,
17,1,1,96,after1,5,100.0,5.608,
17,1,1,96,after1,6,100.0,5.619,
17,1,1,96,after8,1,100.0,4.965,
17,1,1,96,after8,2,99.992,4.942,
17,1,1,96,after8,3,100.0,4.943,
17,1,1,96,after8,4,100.0,4.965,
17,1,1,96,after8,5,100.0,4.991,
17,1,1,96,after8,6,100.0,4.957,
17,1,1,96,reset,1,100.0,5.614,
17,1,1,96,reset,2,100.0,5.626,
17,1,1,96,reset,3,100.0,5.657,
17,1,1,96,reset,4,100.0,5.637,
17,1,1,96,reset,5,100.0,5.618,
17,1,1,96,reset,6,100.0,5.63,
17,1,1,128,after1,1,99.992,7.352,
17,1,1,128,after1,2,100.0,7.443,
17,1,1,128,after1,3,100.0,7.517,
17,1,1,128,after1,4,100.0,7.471,
17,1,1,128,after1,5,100.0,7.502,
17,1,1,128,after1,6,100.0,7.53,
17,1,1,128,after8,1,100.0,6.334,
17,1,1,128,after8,2,100.0,6.27,
17,1,1,128,after8,3,100.0,6.302,
17,1,1,128,after8,4,100.0,6.339,
17,1,1,128,after8,5,100.0,6.284,
17,1,1,128,after8,6,100.0,6.19,
17,1,1,128,reset,1,99.967,7.267,
17,1,1,128,reset,2,100.0,7.443,
17,1,1,128,reset,3,100.0,7.526,
17,1,1,128,reset,4,100.0,7.501,
17,1,1,128,reset,5,100.0,7.495,
17,1,1,128,reset,6,100.0,7.532,
17,1,1,256,after1,1,100.0,9.796,
17,1,1,256,after1,2,100.0,10.153,
17,1,1,256,after1,3,100.0,10.083,
17,1,1,256,after1,4,100.0,9.907,
17,1,1,256,after1,5,100.0,9.982,
17,1,1,256,after1,6,100.0,9.977,
17,1,1,256,after8,1,100.0,7.874,
17,1,1,256,after8,2,100.0,7.898,
17,1,1,256,after8,3,100.0,7.975,
17,1,1,256,after8,4,100.0,7.89,
17,1,1,256,after8,5,100.0,7.918,
17,1,1,256,after8,6,100.0,7.934,
17,1,1,256,reset,1,100.0,9.682,
17,1,1,256,reset,2,100.0,10.062,
17,1,1,256,reset,3,100.0,10.181,
17,1,1,256,reset,4,100.0,9.829,
17,1,1,256,reset,5,100.0,9.825,
17,1,1,256,reset,6,100.0,10.099,
17,2,2,64,after1,1,100.0,3.746,
17,2,2,64,after1,2,100.0,3.788,
17,2,2,64,after1,3,100.0,3.786,
17,2,2,64,after1,4,100.0,3.787,
17,2,2,64,after1,5,100.0,3.775,
17,2,2,64,after1,6,100.0,3.748,
17,2,2,64,after8,1,100.0,3.369,
17,2,2,64,after8,2,100.0,3.329,
17,2,2,64,after8,3,100.0,3.348,
17,2,2,64,after8,4,100.0,3.302,
17,2,2,64,after8,5,100.0,3.331,
17,2,2,64,after8,6,100.0,3.33,
17,2,2,64,reset,1,100.0,3.796,
17,2,2,64,reset,2,100.0,3.798,
17,2,2,64,reset,3,100.0,3.766,
17,2,2,64,reset,4,100.0,3.758,
17,2,2,64,reset,5,100.0,3.78,
17,2,2,64,reset,6,100.0,3.789,
17,2,2,96,after1,1,100.0,5.204,
17,2,2,96,after1,2,100.0,5.2,
17,2,2,96,after1,3,100.0,5.176,
17,2,2,96,after1,4,100.0,5.219,
17,2,2,96,after1,5,100.0,5.153,
17,2,2,96,after1,6,100.0,5.144,
17,2,2,96,after8,1,100.0,4.009,
17,2,2,96,after8,2,100.0,4.032,
17,2,2,96,after8,3,100.0,4.071,
17,2,2,96,after8,4,100.0,3.959,
17,2,2,96,after8,5,100.0,4.056,
17,2,2,96,after8,6,100.0,4.047,
17,2,2,96,reset,1,100.0,4.9,
17,2,2,96,reset,2,100.0,4.929,
17,2,2,96,reset,3,100.0,4.958,
17,2,2,96,reset,4,100.0,4.899,
17,2,2,96,reset,5,100.0,4.899,
17,2,2,96,reset,6,100.0,4.876,
17,2,2,128,after1,1,100.0,6.088,
17,2,2,128,after1,2,100.0,6.136,
17,2,2,128,after1,3,100.0,6.189,
17,2,2,128,after1,4,100.0,6.055,
17,2,2,128,after1,5,100.0,6.09,
17,2,2,128,after1,6,100.0,6.115,
17,2,2,128,after8,1,100.0,4.331,
17,2,2,128,after8,2,100.0,4.396,
17,2,2,128,after8,3,100.0,4.305,
17,2,2,128,after8,4,100.0,4.331,
17,2,2,128,after8,5,100.0,4.338,
17,2,2,128,after8,6,100.0,4.405,
17,2,2,128,reset,1,100.0,5.45,
17,2,2,128,reset,2,100.0,5.195,
17,2,2,128,reset,3,100.0,5.478,
17,2,2,128,reset,4,100.0,5.121,
17,2,2,128,reset,5,100.0,5.214,
17,2,2,128,reset,6,100.0,5.281,
17,2,2,256,after1,1,100.0,7.612,
17,2,2,256,after1,2,100.0,7.569,
17,2,2,256,after1,3,100.0,7.819,
17,2,2,256,after1,4,100.0,7.56,
17,2,2,256,after1,5,100.0,7.606,
17,2,2,256,after1,6,100.0,7.604,
17,2,2,256,after8,1,100.0,5.049,
17,2,2,256,after8,2,100.0,5.093,
17,2,2,256,after8,3,100.0,5.072,
17,2,2,256,after8,4,100.0,5.103,
17,2,2,256,after8,5,100.0,5.081,
17,2,2,256,after8,6,100.0,5.009,
17,2,2,256,reset,1,100.0,6.364,
17,2,2,256,reset,2,100.0,6.428,
17,2,2,256,reset,3,100.0,6.408,
17,2,2,256,reset,4,100.0,6.422,
17,2,2,256,reset,5,100.0,6.345,
17,2,2,256,reset,6,100.0,6.39,
24,1,1,64,after1,1,100.0,2.81,
24,1,1,64,after1,2,99.992,2.779,
24,1,1,64,after1,3,100.0,2.803,
24,1,1,64,after1,4,100.0,2.78,
24,1,1,64,after1,5,100.0,2.795,
24,1,1,64,after1,6,100.0,2.812,
24,1,1,64,after8,1,100.0,2.662,
24,1,1,64,after8,2,100.0,2.673,
24,1,1,64,after8,3,100.0,2.652,
24,1,1,64,after8,4,100.0,2.68,
24,1,1,64,after8,5,99.975,2.64,
24,1,1,64,after8,6,100.0,2.662,
24,1,1,64,reset,1,100.0,2.807,
24,1,1,64,reset,2,99.992,2.775,
24,1,1,64,reset,3,99.992,2.805,
24,1,1,64,reset,4,100.0,2.777,
24,1,1,64,reset,5,100.0,2.794,
24,1,1,64,reset,6,100.0,2.814,
24,1,1,96,after1,1,99.975,4.001,
24,1,1,96,after1,2,99.858,3.955,
24,1,1,96,after1,3,100.0,4.011,
24,1,1,96,after1,4,99.917,3.997,
24,1,1,96,after1,5,100.0,4.012,
24,1,1,96,after1,6,100.0,4.02,
24,1,1,96,after8,1,100.0,3.676,
24,1,1,96,after8,2,99.933,3.668,
24,1,1,96,after8,3,99.9,3.694,
24,1,1,96,after8,4,100.0,3.682,
24,1,1,96,after8,5,99.975,3.647,
24,1,1,96,after8,6,99.917,3.664,
24,1,1,96,reset,1,100.0,4.015,
24,1,1,96,reset,2,99.825,3.963,
24,1,1,96,reset,3,100.0,4.011,
24,1,1,96,reset,4,100.0,4.011,
24,1,1,96,reset,5,99.967,4.014,
24,1,1,96,reset,6,99.933,4.003,
24,1,1,128,after1,1,100.0,5.082,
24,1,1,128,after1,2,99.958,5.035,
24,1,1,128,after1,3,100.0,5.055,
24,1,1,128,after1,4,99.983,5.079,
24,1,1,128,after1,5,99.85,5.037,
24,1,1,128,after1,6,99.925,5.106,
24,1,1,128,after8,1,99.908,4.522,
24,1,1,128,after8,2,99.825,4.511,
24,1,1,128,after8,3,99.942,4.519,
24,1,1,128,after8,4,99.958,4.535,
24,1,1,128,after8,5,99.975,4.489,
24,1,1,128,after8,6,99.933,4.488,
24,1,1,128,reset,1,100.0,5.049,
24,1,1,128,reset,2,99.958,5.026,
24,1,1,128,reset,3,100.0,5.049,
24,1,1,128,reset,4,99.983,5.091,
24,1,1,128,reset,5,99.9,5.073,
24,1,1,128,reset,6,99.883,5.08,
24,1,1,256,after1,1,99.833,6.909,
24,1,1,256,after1,2,100.0,6.944,
24,1,1,256,after1,3,99.95,6.929,
24,1,1,256,after1,4,100.0,6.972,
24,1,1,256,after1,5,100.0,6.984,
24,1,1,256,after1,6,99.9,7.053,
24,1,1,256,after8,1,100.0,5.949,
24,1,1,256,after8,2,99.975,5.851,
24,1,1,256,after8,3,100.0,5.926,
24,1,1,256,after8,4,99.933,5.877,
24,1,1,256,after8,5,99.85,5.926,
24,1,1,256,after8,6,100.0,5.906,
24,1,1,256,reset,1,100.0,6.975,
24,1,1,256,reset,2,99.908,6.943,
24,1,1,256,reset,3,99.95,7.04,
24,1,1,256,reset,4,100.0,7.051,
24,1,1,256,reset,5,100.0,7.047,
24,1,1,256,reset,6,99.9,7.08,
24,2,2,64,after1,1,100.0,2.836,
24,2,2,64,after1,2,100.0,2.825,
24,2,2,64,after1,3,100.0,2.819,
24,2,2,64,after1,4,100.0,2.822,
24,2,2,64,after1,5,100.0,2.813,
24,2,2,64,after1,6,100.0,2.84,
24,2,2,64,after8,1,100.0,2.66,
24,2,2,64,after8,2,100.0,2.637,
24,2,2,64,after8,3,100.0,2.638,
24,2,2,64,after8,4,100.0,2.632,
24,2,2,64,after8,5,100.0,2.636,
24,2,2,64,after8,6,100.0,2.619,
24,2,2,64,reset,1,100.0,2.838,
24,2,2,64,reset,2,100.0,2.879,
24,2,2,64,reset,3,99.992,2.807,
24,2,2,64,reset,4,100.0,2.838,
24,2,2,64,reset,5,100.0,2.838,
24,2,2,64,reset,6,100.0,2.835,
24,2,2,96,after1,1,100.0,3.94,
24,2,2,96,after1,2,100.0,3.924,
24,2,2,96,after1,3,100.0,3.939,
24,2,2,96,after1,4,100.0,3.939,
24,2,2,96,after1,5,100.0,3.95,
24,2,2,96,after1,6,100.0,3.889,
24,2,2,96,after8,1,100.0,3.458,
24,2,2,96,after8,2,100.0,3.426,
24,2,2,96,after8,3,100.0,3.464,
24,2,2,96,after8,4,100.0,3.415,
24,2,2,96,after8,5,100.0,3.453,
24,2,2,96,after8,6,99.975,3.416,
24,2,2,96,reset,1,100.0,3.882,
24,2,2,96,reset,2,100.0,3.861,
24,2,2,96,reset,3,100.0,3.896,
24,2,2,96,reset,4,100.0,3.877,
24,2,2,96,reset,5,100.0,3.869,
24,2,2,96,reset,6,100.0,3.925,
24,2,2,128,after1,1,100.0,4.794,
24,2,2,128,after1,2,100.0,4.747,
24,2,2,128,after1,3,100.0,4.755,
24,2,2,128,after1,4,100.0,4.817,
24,2,2,128,after1,5,100.0,4.842,
24,2,2,128,after1,6,100.0,4.838,
24,2,2,128,after8,1,100.0,3.902,
24,2,2,128,after8,2,100.0,3.928,
24,2,2,128,after8,3,100.0,3.909,
24,2,2,128,after8,4,100.0,3.947,
24,2,2,128,after8,5,100.0,3.874,
24,2,2,128,after8,6,100.0,3.856,
24,2,2,128,reset,1,100.0,4.667,
24,2,2,128,reset,2,100.0,4.631,
24,2,2,128,reset,3,100.0,4.572,
24,2,2,128,reset,4,100.0,4.659,
24,2,2,128,reset,5,99.975,4.421,
24,2,2,128,reset,6,100.0,4.614,
24,2,2,256,after1,1,100.0,6.336,
24,2,2,256,after1,2,100.0,6.238,
24,2,2,256,after1,3,100.0,6.241,
24,2,2,256,after1,4,100.0,6.283,
24,2,2,256,after1,5,100.0,6.341,
24,2,2,256,after1,6,100.0,6.326,
24,2,2,256,after8,1,100.0,4.66,
24,2,2,256,after8,2,100.0,4.655,
24,2,2,256,after8,3,99.992,4.568,
24,2,2,256,after8,4,100.0,4.655,
24,2,2,256,after8,5,100.0,4.627,
24,2,2,256,after8,6,100.0,4.639,
24,2,2,256,reset,1,100.0,5.811,
24,2,2,256,reset,2,100.0,5.726,
24,2,2,256,reset,3,100.0,5.669,
24,2,2,256,reset,4,100.0,5.661,
24,2,2,256,reset,5,100.0,5.759,
24,2,2,256,reset,6,100.0,5.653,
32,1,1,1,after1,1,75.183,1.0,
32,1,1,1,after1,2,75.183,1.0,
32,1,1,1,after1,3,75.167,1.0,
32,1,1,1,after1,4,75.167,1.0,
32,1,1,1,after1,5,75.183,1.0,
32,1,1,1,after1,6,75.175,1.0,
32,1,1,1,after8,1,75.183,1.0,
32,1,1,1,after8,2,75.167,1.0,
32,1,1,1,after8,3,75.158,1.0,
32,1,1,1,after8,4,75.175,1.0,
32,1,1,1,after8,5,75.183,1.0,
32,1,1,1,after8,6,75.175,1.0,
32,1,1,1,reset,1,75.183,1.0,
32,1,1,1,reset,2,75.183,1.0,
32,1,1,1,reset,3,75.175,1.0,
32,1,1,1,reset,4,75.167,1.0,
32,1,1,1,reset,5,75.183,1.0,
32,1,1,1,reset,6,75.183,1.0,
32,1,1,2,after1,1,91.542,1.018,
32,1,1,2,after1,2,91.475,1.015,
32,1,1,2,after1,3,91.45,1.015,
32,1,1,2,after1,4,91.467,1.017,
32,1,1,2,after1,5,91.5,1.016,
32,1,1,2,after1,6,91.425,1.013,
32,1,1,2,after8,1,91.433,1.015,
32,1,1,2,after8,2,91.442,1.017,
32,1,1,2,after8,3,91.508,1.017,
32,1,1,2,after8,4,91.45,1.016,
32,1,1,2,after8,5,91.483,1.016,
32,1,1,2,after8,6,91.4,1.016,
32,1,1,2,reset,1,91.492,1.017,
32,1,1,2,reset,2,91.458,1.015,
32,1,1,2,reset,3,91.45,1.016,
32,1,1,2,reset,4,91.483,1.018,
32,1,1,2,reset,5,91.442,1.015,
32,1,1,2,reset,6,91.408,1.013,
32,1,1,3,after1,1,95.958,1.032,
32,1,1,3,after1,2,95.658,1.031,
32,1,1,3,after1,3,95.733,1.029,
32,1,1,3,after1,4,95.65,1.03,
32,1,1,3,after1,5,95.783,1.032,
32,1,1,3,after1,6,95.608,1.027,
32,1,1,3,after8,1,95.775,1.031,
32,1,1,3,after8,2,95.808,1.033,
32,1,1,3,after8,3,96.067,1.034,
32,1,1,3,after8,4,95.758,1.031,
32,1,1,3,after8,5,95.592,1.03,
32,1,1,3,after8,6,95.975,1.034,
32,1,1,3,reset,1,95.667,1.028,
32,1,1,3,reset,2,95.867,1.032,
32,1,1,3,reset,3,95.542,1.029,
32,1,1,3,reset,4,95.667,1.031,
32,1,1,3,reset,5,95.658,1.031,
32,1,1,3,reset,6,95.442,1.025,
32,1,1,64,after1,1,100.0,2.287,
32,1,1,64,after1,2,99.983,2.267,
32,1,1,64,after1,3,100.0,2.266,
32,1,1,64,after1,4,100.0,2.273,
32,1,1,64,after1,5,99.95,2.277,
32,1,1,64,after1,6,99.983,2.274,
32,1,1,64,after8,1,99.933,2.204,
32,1,1,64,after8,2,100.0,2.203,
32,1,1,64,after8,3,99.975,2.206,
32,1,1,64,after8,4,100.0,2.209,
32,1,1,64,after8,5,99.967,2.195,
32,1,1,64,after8,6,100.0,2.204,
32,1,1,64,reset,1,99.983,2.28,
32,1,1,64,reset,2,100.0,2.261,
32,1,1,64,reset,3,100.0,2.266,
32,1,1,64,reset,4,100.0,2.277,
32,1,1,64,reset,5,99.95,2.28,
32,1,1,64,reset,6,99.983,2.277,
32,1,1,96,after1,1,100.0,2.948,
32,1,1,96,after1,2,99.992,2.945,
32,1,1,96,after1,3,99.983,2.979,
32,1,1,96,after1,4,99.875,2.948,
32,1,1,96,after1,5,100.0,2.963,
32,1,1,96,after1,6,99.95,2.974,
32,1,1,96,after8,1,99.883,2.841,
32,1,1,96,after8,2,100.0,2.808,
32,1,1,96,after8,3,99.983,2.833,
32,1,1,96,after8,4,100.0,2.824,
32,1,1,96,after8,5,99.975,2.794,
32,1,1,96,after8,6,99.925,2.815,
32,1,1,96,reset,1,99.975,2.945,
32,1,1,96,reset,2,99.992,2.94,
32,1,1,96,reset,3,100.0,2.976,
32,1,1,96,reset,4,100.0,2.951,
32,1,1,96,reset,5,99.85,2.978,
32,1,1,96,reset,6,99.958,2.979,
32,1,1,128,after1,1,99.733,3.501,
32,1,1,128,after1,2,99.783,3.487,
32,1,1,128,after1,3,99.542,3.545,
32,1,1,128,after1,4,99.917,3.531,
32,1,1,128,after1,5,99.925,3.542,
32,1,1,128,after1,6,99.775,3.544,
32,1,1,128,after8,1,99.792,3.309,
32,1,1,128,after8,2,99.783,3.289,
32,1,1,128,after8,3,99.958,3.319,
32,1,1,128,after8,4,99.642,3.294,
32,1,1,128,after8,5,99.817,3.281,
32,1,1,128,after8,6,99.725,3.348,
32,1,1,128,reset,1,99.825,3.503,
32,1,1,128,reset,2,99.442,3.494,
32,1,1,128,reset,3,99.542,3.538,
32,1,1,128,reset,4,99.867,3.526,
32,1,1,128,reset,5,99.875,3.534,
32,1,1,128,reset,6,99.767,3.538,
32,1,1,256,after1,1,99.167,5.065,
32,1,1,256,after1,2,99.125,5.118,
32,1,1,256,after1,3,98.658,5.116,
32,1,1,256,after1,4,98.575,5.046,
32,1,1,256,after1,5,98.833,5.083,
32,1,1,256,after1,6,98.517,5.079,
32,1,1,256,after8,1,99.25,4.563,
32,1,1,256,after8,2,99.092,4.585,
32,1,1,256,after8,3,99.042,4.605,
32,1,1,256,after8,4,98.775,4.553,
32,1,1,256,after8,5,99.117,4.587,
32,1,1,256,after8,6,99.25,4.619,
32,1,1,256,reset,1,99.033,5.076,
32,1,1,256,reset,2,98.642,5.112,
32,1,1,256,reset,3,98.817,5.161,
32,1,1,256,reset,4,98.95,5.114,
32,1,1,256,reset,5,98.867,5.116,
32,1,1,256,reset,6,98.675,5.109,
32,2,2,64,after1,1,100.0,2.276,
32,2,2,64,after1,2,100.0,2.258,
32,2,2,64,after1,3,99.967,2.274,
32,2,2,64,after1,4,100.0,2.285,
32,2,2,64,after1,5,100.0,2.266,
32,2,2,64,after1,6,100.0,2.274,
32,2,2,64,after8,1,100.0,2.163,
32,2,2,64,after8,2,100.0,2.154,
32,2,2,64,after8,3,100.0,2.17,
32,2,2,64,after8,4,100.0,2.161,
32,2,2,64,after8,5,100.0,2.144,
32,2,2,64,after8,6,100.0,2.175,
32,2,2,64,reset,1,99.983,2.271,
32,2,2,64,reset,2,99.892,2.276,
32,2,2,64,reset,3,100.0,2.29,
32,2,2,64,reset,4,100.0,2.246,
32,2,2,64,reset,5,99.983,2.255,
32,2,2,64,reset,6,99.942,2.26,
32,2,2,96,after1,1,100.0,2.892,
32,2,2,96,after1,2,100.0,2.835,
32,2,2,96,after1,3,100.0,2.901,
32,2,2,96,after1,4,100.0,2.873,
32,2,2,96,after1,5,100.0,2.894,
32,2,2,96,after1,6,100.0,2.891,
32,2,2,96,after8,1,99.95,2.608,
32,2,2,96,after8,2,100.0,2.614,
32,2,2,96,after8,3,100.0,2.625,
32,2,2,96,after8,4,100.0,2.632,
32,2,2,96,after8,5,100.0,2.61,
32,2,2,96,after8,6,100.0,2.613,
32,2,2,96,reset,1,99.883,2.838,
32,2,2,96,reset,2,99.867,2.852,
32,2,2,96,reset,3,100.0,2.865,
32,2,2,96,reset,4,100.0,2.808,
32,2,2,96,reset,5,99.942,2.842,
32,2,2,96,reset,6,100.0,2.841,
32,2,2,128,after1,1,99.975,3.325,
32,2,2,128,after1,2,99.992,3.317,
32,2,2,128,after1,3,100.0,3.334,
32,2,2,128,after1,4,100.0,3.327,
32,2,2,128,after1,5,99.992,3.34,
32,2,2,128,after1,6,99.925,3.336,
32,2,2,128,after8,1,99.875,2.909,
32,2,2,128,after8,2,100.0,2.894,
32,2,2,128,after8,3,99.967,2.913,
32,2,2,128,after8,4,100.0,2.909,
32,2,2,128,after8,5,99.967,2.935,
32,2,2,128,after8,6,100.0,2.889,
32,2,2,128,reset,1,100.0,3.229,
32,2,2,128,reset,2,100.0,3.218,
32,2,2,128,reset,3,100.0,3.242,
32,2,2,128,reset,4,100.0,3.193,
32,2,2,128,reset,5,100.0,3.227,
32,2,2,128,reset,6,100.0,3.22,
32,2,2,256,after1,1,100.0,4.664,
32,2,2,256,after1,2,100.0,4.708,
32,2,2,256,after1,3,100.0,4.723,
32,2,2,256,after1,4,100.0,4.696,
32,2,2,256,after1,5,100.0,4.681,
32,2,2,256,after1,6,100.0,4.703,
32,2,2,256,after8,1,100.0,3.822,
32,2,2,256,after8,2,100.0,3.802,
32,2,2,256,after8,3,100.0,3.807,
32,2,2,256,after8,4,100.0,3.756,
32,2,2,256,after8,5,100.0,3.794,
32,2,2,256,after8,6,100.0,3.828,
32,2,2,256,reset,1,100.0,4.45,
32,2,2,256,reset,2,100.0,4.4,
32,2,2,256,reset,3,100.0,4.467,
32,2,2,256,reset,4,100.0,4.442,
32,2,2,256,reset,5,100.0,4.413,
32,2,2,256,reset,6,100.0,4.473,
