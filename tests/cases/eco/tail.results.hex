0060fe66
0049fe67
004afe66
004bfe69
004cfe69
004dfe66
004efe67
004ffe66
